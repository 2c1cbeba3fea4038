{
  "top": "alkes_mms",
  "files": [
    "rtl/alkes_gear_pkg.sv",
    "rtl/alkes_analysis.sv",
    "rtl/alkes_apb.sv",
    "rtl/alkes_clock_gate.sv",
    "rtl/alkes_clock_mux.sv",
    "rtl/alkes_column_bank.sv",
    "rtl/alkes_crc64.sv",
    "rtl/alkes_decision.sv",
    "rtl/alkes_descriptor_queue.sv",
    "rtl/alkes_distributor.sv",
    "rtl/alkes_egress_queue.sv",
    "rtl/alkes_feeder.sv",
    "rtl/alkes_fingerprint.sv",
    "rtl/alkes_hash.sv",
    "rtl/alkes_ingress.sv",
    "rtl/alkes_lookup.sv",
    "rtl/alkes_matcher.sv",
    "rtl/alkes_mms.sv",
    "rtl/alkes_regfile_128x64.sv",
    "rtl/alkes_reset_test.sv",
    "rtl/alkes_sampler.sv",
    "rtl/alkes_slice.sv",
    "rtl/alkes_slice_control.sv",
    "rtl/alkes_slice_ingress.sv",
    "rtl/alkes_slice_summary.sv",
    "rtl/alkes_sram_256x128.sv",
    "rtl/alkes_sram_256x64.sv",
    "rtl/alkes_sram_64x256.sv",
    "rtl/alkes_sync2.sv",
    "rtl/alkes_verify.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": null,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alkes_mms_shift_tb",
    "files": [
      "tb/alkes_mms_shift_tb.sv"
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
    "fakeram_256x64",
    "alkes_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alkes_mms/config.mk",
    "sdc": [
      "constraints/alkes_mms.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
