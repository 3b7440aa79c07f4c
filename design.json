{
  "top": "pampas_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/pampas_rce.sv",
    "rtl/rce_axi_regs.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_error_collect.sv",
    "rtl/rce_flow_bank.sv",
    "rtl/rce_flow_ram.sv",
    "rtl/rce_flow_unit.sv",
    "rtl/rce_hash.sv",
    "rtl/rce_nsh_rewrite.sv",
    "rtl/rce_pipe.sv",
    "rtl/rce_reset_stage.sv",
    "rtl/rce_retime_stage.sv",
    "rtl/rce_rule_ram.sv",
    "rtl/rce_rule_way.sv",
    "rtl/rce_sequencer.sv",
    "rtl/rce_spine_stage.sv",
    "rtl/rce_table_access.sv",
    "rtl/rce_toggle_receive.sv",
    "rtl/rce_toggle_send.sv",
    "rtl/rce_way_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7,
      "target_ns": 0.7
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4,
      "target_ns": 1.4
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
    "top": "pampas_rce_tb",
    "files": [
      "tb/rce_model.sv",
      "tb/pampas_rce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=distance",
      "+test=aging",
      "+test=errors",
      "+test=clears",
      "+test=resets",
      "+test=reset_stages",
      "+test=rule_rows",
      "+test=clear_writes",
      "+test=age_unit",
      "+test=late_completion"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rce_model.sv",
  "macros": [
    "rce_pipe",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pampas_rce/config.mk",
    "sdc": [
      "constraints/pampas_rce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pipe_gdesc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
