{
  "top": "sandbar_fe",
  "files": [
    "rtl/reset_pipe.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/cell_timer.v",
    "rtl/ingress_port.v",
    "rtl/cell_buffer.v",
    "rtl/route_table.v",
    "rtl/link_selector.v",
    "rtl/queue_manager.v",
    "rtl/credit_tracker.v",
    "rtl/matcher.v",
    "rtl/crossbar.v",
    "rtl/egress_port.v",
    "rtl/axi_slave.v",
    "rtl/csr_block.v",
    "rtl/sandbar_fe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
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
    "top": "sandbar_fe_tb",
    "files": [
      "model/sandbar_ref.sv",
      "tb/sandbar_fe_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=circuit",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=buffer_fill",
      "+test=credit_limit",
      "+test=report_timing",
      "+test=framing",
      "+test=cell_sync",
      "+test=registers",
      "+test=reset_flight",
      "+test=queue_join"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sandbar_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sandbar_fe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_cell_time",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Flow Control in a Multi-Plane Multi-Stage Buffered Packet Switch (Chao and Park)"
    ]
  }
}
