{
  "top": "bfe_top",
  "files": [
    "rtl/bfe_reset_sync.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/bfe_sram_256x128.sv",
    "rtl/bfe_sram_256x32.sv",
    "rtl/bfe_sram_64x256.sv",
    "rtl/bfe_parser.sv",
    "rtl/bfe_head_in.sv",
    "rtl/bfe_extract.sv",
    "rtl/bfe_head_buffer.sv",
    "rtl/bfe_bift.sv",
    "rtl/bfe_repl_engine.sv",
    "rtl/bfe_nbr_table.sv",
    "rtl/bfe_rewrite.sv",
    "rtl/bfe_copy_out.sv",
    "rtl/bfe_slice_cfg.sv",
    "rtl/bfe_slice.sv",
    "rtl/bfe_axil_slave.sv",
    "rtl/bfe_cfg_bridge.sv",
    "rtl/bfe_copy_retime.sv",
    "rtl/bfe_counters.sv",
    "rtl/bfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axil_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bfe_top_tb",
    "files": ["tb/bfe_model_pkg.sv", "tb/bfe_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=virus_pairs", "+test=latency", "+test=registers", "+test=axil_order +seed=7", "+test=traffic +seed=1", "+test=traffic +seed=2", "+test=reset_core +seed=3", "+test=reset_axil +seed=4", "+test=reset_both +seed=5", "+test=seeds +seed=6", "+test=mixes"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bfe_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "bfe_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/bfe_top/config.mk", "sdc": ["constraints/bfe_top_func.sdc"]},
  "goal": {"figure": "bench_copy_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
