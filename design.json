{
  "top": "hutia_eis",
  "files": [
    "rtl/hutia_pkg.sv",
    "rtl/hutia_clock_gate.sv",
    "rtl/hutia_sync.sv",
    "rtl/hutia_reset_sync.sv",
    "rtl/hutia_sram.sv",
    "rtl/hutia_multiplier.sv",
    "rtl/hutia_regs.sv",
    "rtl/hutia_pose.sv",
    "rtl/hutia_homography.sv",
    "rtl/hutia_coord_divider.sv",
    "rtl/hutia_span_queue.sv",
    "rtl/hutia_coord_lane.sv",
    "rtl/hutia_coord.sv",
    "rtl/hutia_cache_fifo.sv",
    "rtl/hutia_cache_div3.sv",
    "rtl/hutia_cache_fetch.sv",
    "rtl/hutia_cache_prefetch.sv",
    "rtl/hutia_cache_lane.sv",
    "rtl/hutia_cache_gather.sv",
    "rtl/hutia_cache.sv",
    "rtl/hutia_sampler.sv",
    "rtl/hutia_packer.sv",
    "rtl/hutia_eis.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hutia_tb",
    "files": ["tb/hutia_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=idle", "+test=1080p60", "+test=4k120", "+test=edges", "+test=wrap", "+test=core_reset",
                 "+test=apb_reset", "+test=backpressure", "+test=rotation", "+test=errors", "+test=timeout", "+test=regs"]
  },
  "spec": "doc/plan.rst",
  "model": "model/hutia_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_px_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
