{
  "top": "cgn_top",
  "files": [
    "rtl/cgn_pkg.sv",
    "rtl/cgn_bank.sv",
    "rtl/cgn_bank_access.sv",
    "rtl/cgn_bank_ager.sv",
    "rtl/cgn_bank_allocator.sv",
    "rtl/cgn_bank_counters.sv",
    "rtl/cgn_bank_events.sv",
    "rtl/cgn_bank_hairpin.sv",
    "rtl/cgn_bank_lane.sv",
    "rtl/cgn_bank_update.sv",
    "rtl/cgn_clock_gate.sv",
    "rtl/cgn_find_first.sv",
    "rtl/cgn_sram_128x64.sv",
    "rtl/cgn_sram_256x128.sv",
    "rtl/cgn_completion_buffer.sv",
    "rtl/cgn_config_register.sv",
    "rtl/cgn_inbound_pipe.sv",
    "rtl/cgn_link.sv",
    "rtl/cgn_lite_slave.sv",
    "rtl/cgn_log.sv",
    "rtl/cgn_log_buffer.sv",
    "rtl/cgn_log_fifo.sv",
    "rtl/cgn_log_packer.sv",
    "rtl/cgn_log_writer.sv",
    "rtl/cgn_outbound_pipe.sv",
    "rtl/cgn_registers.sv",
    "rtl/cgn_reset_pipe.sv",
    "rtl/cgn_reverse_map.sv",
    "rtl/cgn_sram_64x256.sv",
    "rtl/cgn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lite_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cgn_top_tb",
    "files": [
      "tb/cgn_tb_pkg.sv",
      "tb/cgn_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alloc",
      "+test=fullload",
      "+test=ageing",
      "+test=logstall",
      "+test=logring",
      "+test=flood",
      "+test=registers",
      "+test=resets",
      "+test=random_start +seed=7",
      "+test=clearstall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cgn.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "cgn_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgn_top_func.sdc",
      "constraints/cgn_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_check_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Message reader burst scheme"
    ]
  }
}
