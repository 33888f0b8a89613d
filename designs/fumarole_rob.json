{
  "top": "fumarole_rob",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_64x64.sv",
    "rtl/rob_bank_status.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_retire_loop.sv",
    "rtl/rob_commit_output.sv",
    "rtl/rob_commit_map.sv",
    "rtl/rob_commit.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_writeback_stage.sv",
    "rtl/rob_alloc.sv",
    "rtl/rob_redirect.sv",
    "rtl/rob_fault_capture.sv",
    "rtl/rob_axi_slave.sv",
    "rtl/fumarole_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fumarole_rob_tb",
    "files": [
      "tb/rob_model.sv",
      "tb/fumarole_rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=wrap",
      "+test=resets",
      "+test=flush_late",
      "+test=events",
      "+test=collide",
      "+test=axi",
      "+test=entries",
      "+test=flush_busy,status_walk",
      "+test=map_reset",
      "+test=cause_paths"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "rob_bank",
    "rob_commit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fumarole_rob.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
