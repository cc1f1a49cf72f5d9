{
  "top": "djembe_ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_sync.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_sram_256x128.sv",
    "rtl/ptw_sram_64x256.sv",
    "rtl/ptw_lookup.sv",
    "rtl/ptw_slot_table.sv",
    "rtl/ptw_replay_queue.sv",
    "rtl/ptw_walker.sv",
    "rtl/ptw_walk_cache.sv",
    "rtl/ptw_checker.sv",
    "rtl/ptw_axi_read.sv",
    "rtl/ptw_inval.sv",
    "rtl/ptw_event_queue.sv",
    "rtl/ptw_context_table.sv",
    "rtl/ptw_ring_node.sv",
    "rtl/ptw_reg_bridge.sv",
    "rtl/ptw_regs.sv",
    "rtl/djembe_ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_frontend_agent.sv",
      "tb/tb_inval_agent.sv",
      "tb/tb_event_agent.sv",
      "tb/tb_ring_agent.sv",
      "tb/tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=translate +seed=1",
      "+test=invalidate +seed=2",
      "+test=backpressure +seed=3",
      "+test=fill_race +seed=4",
      "+test=core_reset +seed=5",
      "+test=bridge_reset +seed=6",
      "+test=reset_both +seed=7",
      "+test=axi_errors,credit_starvation,large_leaf_pat,sweep_fill_race,credit_order +seed=8",
      "+test=workload +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=invalidate +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
