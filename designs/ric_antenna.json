{
  "top": "ric_antenna",
  "files": [
    "rtl/ric_pkg.sv",
    "rtl/ric_sync.sv",
    "rtl/ric_clock_gate.sv",
    "rtl/ric_ref_align.sv",
    "rtl/ric_tap_bank.sv",
    "rtl/ric_fir.sv",
    "rtl/ric_cancel.sv",
    "rtl/ric_snapshot.sv",
    "rtl/ric_antenna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "clk_d2",
      "period_ns": 1.627604,
      "target_ns": 1.627604
    },
    {
      "port": "clk_d4",
      "period_ns": 3.255208,
      "target_ns": 3.255208
    }
  ],
  "reset": {
    "port": "rst_d2_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_root_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_d4_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aarau_ric_tb",
    "files": [
      "rtl/ric_clock_mux.sv",
      "rtl/ric_sram_256x64.sv",
      "rtl/ric_sram_256x128.sv",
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
      "rtl/aarau_ric.sv",
      "tb/aarau_ric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_ant0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ric_antenna/config.mk",
    "sdc": [
      "constraints/ric_antenna/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
