{
  "top": "rob_bank",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_64x64.sv",
    "rtl/rob_bank_status.sv",
    "rtl/rob_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fumarole_rob_tb",
    "files": [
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
      "rtl/fumarole_rob.sv",
      "tb/rob_model.sv",
      "tb/fumarole_rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
      "+test=flush_busy",
      "+test=map_reset",
      "+test=cause_paths"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
