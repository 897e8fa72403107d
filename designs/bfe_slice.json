{
  "top": "bfe_slice",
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
    "rtl/bfe_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bfe_slice_tb",
    "files": ["tb/bfe_model_pkg.sv", "tb/bfe_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=virus_pairs", "+test=latency", "+test=parser", "+test=sparse",
                 "+test=overlap", "+test=update", "+test=backpressure", "+test=backlog", "+test=reset",
                 "+test=config", "+test=seeds"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bfe_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/bfe_slice/config.mk", "sdc": ["constraints/bfe_slice_func.sdc"]},
  "goal": {"figure": "bench_copy_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
