{
  "top": "miyakodori_pg",
  "files": [
    "rtl/pg_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/head/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "miyakodori_pg_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "model/pg_model_pkg.sv",
      "tb/pg_bench_pkg.sv",
      "tb/miyakodori_pg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +fault_bank=4",
      "+test=mbist_fault +stuck=0",
      "+test=core_reset+reset_skid+reset_orders",
      "+test=fabric_reset+slave_reset_end+north_edges+row_stripes",
      "+test=backpressure+ready_patterns",
      "+test=pending_write+cut_writes+late_answer+short_core_reset",
      "+test=mesh_lines",
      "+test=swap_order",
      "+test=tile_edges+far_edges+west_kites",
      "+test=busy_rules+mbist_partial+mbist_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pg_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "pg_head"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/miyakodori_pg.cfg",
    "sdc": [
      "constraints/miyakodori_pg.sdc"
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
