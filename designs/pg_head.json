{
  "top": "pg_head",
  "files": [
    "rtl/pg_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/head/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "miyakodori_pg_tb",
    "files": [
      "rtl/pg_pkg.sv",
      "rtl/lib/*.sv",
      "rtl/top/*.sv",
      "tb/models/sram_fault_pkg.sv",
      "model/pg_model_pkg.sv",
      "tb/pg_bench_pkg.sv",
      "tb/miyakodori_pg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_head_0",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +fault_bank=4",
      "+test=mbist_fault +stuck=0",
      "+test=core_reset+reset_skid",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pg_head.cfg",
    "sdc": [
      "constraints/pg_head.sdc"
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
