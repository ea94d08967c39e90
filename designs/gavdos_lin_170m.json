{
  "top": "gavdos_lin",
  "files": [
    "rtl/gavdos_clock_gate.sv",
    "rtl/gavdos_sync.sv",
    "rtl/gavdos_reset_sync.sv",
    "rtl/gavdos_reset_copy.sv",
    "rtl/gavdos_lane.sv",
    "rtl/gavdos_coef_ram.sv",
    "rtl/single/gavdos_resid_table.sv",
    "rtl/single/gavdos_table_arbiter.sv",
    "rtl/single/gavdos_interp.sv",
    "rtl/single/gavdos_lms.sv",
    "rtl/gavdos_ring_node.sv",
    "rtl/gavdos_ring_core.sv",
    "rtl/single/gavdos_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.882,
      "target_ns": 5.882
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "gavdos_lin_tb",
    "files": [
      "tb/gavdos_lin_model.sv",
      "tb/gavdos_lin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=tables",
      "+test=lms",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=rmw",
      "+test=sensor",
      "+test=test_mode",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gavdos_lin_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
