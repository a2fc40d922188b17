{
  "top": "aarau_ric",
  "files": [
    "rtl/ric_pkg.sv",
    "rtl/ric_sync.sv",
    "rtl/ric_reset_sync.sv",
    "rtl/ric_clock_gate.sv",
    "rtl/ric_clock_mux.sv",
    "rtl/ric_sram_256x64.sv",
    "rtl/ric_sram_256x128.sv",
    "rtl/ric_ref_align.sv",
    "rtl/ric_tap_bank.sv",
    "rtl/ric_fir.sv",
    "rtl/ric_cancel.sv",
    "rtl/ric_snapshot.sv",
    "rtl/ric_antenna.sv",
    "rtl/ric_clkgen.sv",
    "rtl/ric_sample_io.sv",
    "rtl/ric_agg_rx.sv",
    "rtl/ric_agg_buffer.sv",
    "rtl/ric_waveform.sv",
    "rtl/ric_apb_regs.sv",
    "rtl/ric_rls_cmul.sv",
    "rtl/ric_rls_lane.sv",
    "rtl/ric_rls_recip.sv",
    "rtl/ric_rls_engine.sv",
    "rtl/aarau_ric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aarau_ric_tb",
    "files": [
      "tb/aarau_ric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=3",
      "+test=sync +seed=5",
      "+test=axi +seed=7",
      "+test=stall",
      "+test=restore",
      "+test=late +seed=11",
      "+test=narrowband"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ric_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ric_antenna"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aarau_ric/config.mk",
    "sdc": [
      "constraints/aarau_ric/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
