{
  "top": "alkes_mms",
  "files": [
    "build/src/rtl/alkes_gear_pkg.sv",
    "build/src/rtl/alkes_analysis.sv",
    "build/src/rtl/alkes_apb.sv",
    "build/src/rtl/alkes_clock_gate.sv",
    "build/src/rtl/alkes_clock_mux.sv",
    "build/src/rtl/alkes_column_bank.sv",
    "build/src/rtl/alkes_crc64.sv",
    "build/src/rtl/alkes_decision.sv",
    "build/src/rtl/alkes_descriptor_queue.sv",
    "build/src/rtl/alkes_distributor.sv",
    "build/src/rtl/alkes_egress_queue.sv",
    "build/src/rtl/alkes_feeder.sv",
    "build/src/rtl/alkes_fingerprint.sv",
    "build/src/rtl/alkes_hash.sv",
    "build/src/rtl/alkes_ingress.sv",
    "build/src/rtl/alkes_lookup.sv",
    "build/src/rtl/alkes_matcher.sv",
    "build/src/rtl/alkes_mms.sv",
    "build/src/rtl/alkes_regfile_128x64.sv",
    "build/src/rtl/alkes_reset_test.sv",
    "build/src/rtl/alkes_sampler.sv",
    "build/src/rtl/alkes_slice.sv",
    "build/src/rtl/alkes_slice_control.sv",
    "build/src/rtl/alkes_slice_ingress.sv",
    "build/src/rtl/alkes_slice_summary.sv",
    "build/src/rtl/alkes_sram_256x128.sv",
    "build/src/rtl/alkes_sram_256x64.sv",
    "build/src/rtl/alkes_sram_64x256.sv",
    "build/src/rtl/alkes_sync2.sv",
    "build/src/rtl/alkes_verify.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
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
    "top": "alkes_mms_tb",
    "files": [
      "build/src/tb/alkes_mms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=identical +seed=2",
      "+test=repeats +seed=3",
      "+test=shifted +seed=4",
      "+test=constant +seed=5",
      "+test=tlast +seed=6",
      "+test=backpressure +seed=7",
      "+test=single +seed=12",
      "+test=apb,window,serial +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=both_resets +seed=11"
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
