{
  "top": "alkes_slice",
  "files": [
    "rtl/alkes_gear_pkg.sv",
    "rtl/alkes_slice.sv",
    "rtl/alkes_slice_ingress.sv",
    "rtl/alkes_slice_control.sv",
    "rtl/alkes_slice_summary.sv",
    "rtl/alkes_feeder.sv",
    "rtl/alkes_crc64.sv",
    "rtl/alkes_fingerprint.sv",
    "rtl/alkes_analysis.sv",
    "rtl/alkes_hash.sv",
    "rtl/alkes_matcher.sv",
    "rtl/alkes_verify.sv",
    "rtl/alkes_sampler.sv",
    "rtl/alkes_sram_64x256.sv",
    "rtl/alkes_sram_256x128.sv",
    "rtl/alkes_sram_256x64.sv",
    "rtl/alkes_regfile_128x64.sv",
    "rtl/alkes_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alkes_slice_shift_tb",
    "files": [
      "tb/alkes_slice_shift_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=shift +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/alkes_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alkes_slice/config.mk",
    "sdc": [
      "constraints/alkes_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
