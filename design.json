{
  "top": "amasya_cdef",
  "files": [
    "rtl/amasya_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset.sv",
    "rtl/sram_256x128.sv",
    "rtl/rf_128x64.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/dbk_ingress.sv",
    "rtl/src_ingress.sv",
    "rtl/sb_sched.sv",
    "rtl/copy_bank.sv",
    "rtl/line_bank.sv",
    "rtl/src_bank.sv",
    "rtl/pixel_window.sv",
    "rtl/dir_search.sv",
    "rtl/cdef_lane.sv",
    "rtl/cdef_accum.sv",
    "rtl/cdef_engine.sv",
    "rtl/wiener_corr.sv",
    "rtl/sgr_proj.sv",
    "rtl/stat_egress.sv",
    "rtl/amasya_cdef.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "amasya_cdef_tb",
    "files": ["tb/amasya_cdef_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=odd_size",
      "+test=presets",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_commit",
      "+test=commit_race",
      "+test=framing_dbk",
      "+test=framing_src",
      "+test=backpressure",
      "+test=frame_tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amasya_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/amasya_cdef.sdc"]},
  "goal": {"figure": "bench_cycles_per_superblock", "claimed": null},
  "lineage": {"kind": "own", "documents": ["AV1 Bitstream and Decoding Process Specification"]}
}
