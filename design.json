{
  "top": "tess_top",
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
    "rtl/tess_tile.sv",
    "rtl/tess_reset.sv",
    "rtl/tess_sram_64x256.sv",
    "rtl/tess_patch_input.sv",
    "rtl/tess_setup.sv",
    "rtl/tess_table.sv",
    "rtl/tess_dispatch.sv",
    "rtl/tess_staging.sv",
    "rtl/tess_output_queue.sv",
    "rtl/tess_axi_slave.sv",
    "rtl/tess_registers.sv",
    "rtl/tess_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "axi_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tess_top_tb",
    "files": [
      "tb/tess_model_pkg.sv",
      "tb/tess_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=factors +seed=2",
      "+test=backpressure +seed=3",
      "+test=back_to_back +seed=4",
      "+test=full +seed=5",
      "+test=staging_conflict +seed=6",
      "+test=axi +seed=7",
      "+test=counters +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_axi +seed=10",
      "+test=reset_both +seed=11",
      "+test=enable +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tess_model.py",
  "macros": [
    "fakeram7_64x256",
    "tess_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tess_top/config.mk",
    "sdc": [
      "constraints/tess_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "full_waves_per_16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
