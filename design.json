{
  "top": "ddma_sep",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/cordic_rotator.sv",
    "rtl/hypothesis_angle.sv",
    "rtl/phase_gen.sv",
    "rtl/rotator_lane.sv",
    "rtl/capture.sv",
    "rtl/candidate.sv",
    "rtl/sample_fetch.sv",
    "rtl/sample_reg.sv",
    "rtl/score_select.sv",
    "rtl/score_store.sv",
    "rtl/out_builder.sv",
    "rtl/ahb_regs.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/ddma_sep.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "hclk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ddma_sep_tb",
    "files": [
      "model/ddma_model_pkg.sv",
      "tb/release_1_1.sv",
      "tb/ddma_bench_pkg.sv",
      "tb/ddma_stimulus_pkg.sv",
      "tb/sram_macro_model.sv",
      "tb/ahb_host.sv",
      "tb/tap_host.sv",
      "tb/ddma_sep_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=commit",
      "+test=bist",
      "+test=freeze",
      "+test=gate_errors",
      "+test=drain",
      "+test=ahb"
    ],
    "seconds": 3
  },
  "spec": "doc/spec.rst",
  "model": "model/ddma_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ddma_sep_func.sdc"]},
  "goal": {"figure": "gate_latency_excess", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
