{
  "top": "tess_tile",
  "files": [
    "rtl/tess_pkg.sv",
    "rtl/tess_clock_gate.sv",
    "rtl/tess_ring_search.sv",
    "rtl/tess_strip.sv",
    "rtl/tess_vertex.sv",
    "rtl/tess_numerator.sv",
    "rtl/tess_normalize.sv",
    "rtl/tess_divider_step.sv",
    "rtl/tess_divider.sv",
    "rtl/tess_divider_correction.sv",
    "rtl/tess_divider_round.sv",
    "rtl/tess_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tess_tile_tb",
    "files": ["tb/tess_model_pkg.sv", "tb/tess_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=boundaries",
      "+test=alternate +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tess_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tess_tile/config.mk", "sdc": ["constraints/tess_tile.func.sdc"]},
  "goal": {"figure": "latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
