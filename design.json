{
  "top": "lmus",
  "files": [
    "rtl/lmus_tables_pkg.sv",
    "rtl/lmus_reset_sync.sv",
    "rtl/lmus_clock_gate.sv",
    "rtl/lmus_sram_256x64.sv",
    "rtl/lmus_sram_256x32.sv",
    "rtl/lmus_ingest.sv",
    "rtl/lmus_loader.sv",
    "rtl/lmus_regfile.sv",
    "rtl/lmus_lane.sv",
    "rtl/lmus_pivot.sv",
    "rtl/lmus_seq.sv",
    "rtl/lmus_rate.sv",
    "rtl/lmus_axil.sv",
    "rtl/lmus.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_cfg", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lmus_tb",
    "files": ["tb/lmus_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=slots",
      "+test=pool",
      "+test=axi",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=errors",
      "+test=closed_slot,old_tag,tag_wrap,empty_block,stream_ahead,held_wrap",
      "+test=short_cfg_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lmus_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/lmus/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_group_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
