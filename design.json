{
  "top": "rem_top",
  "files": [
    "rtl/rem_pkg.sv",
    "rtl/rem_sync.sv",
    "rtl/rem_reset_sync.sv",
    "rtl/rem_clock_gate.sv",
    "rtl/rem_sram_256x128.sv",
    "rtl/rem_sram_128x64.sv",
    "rtl/rem_desc_table.sv",
    "rtl/rem_expander.sv",
    "rtl/rem_prefix.sv",
    "rtl/rem_pilot_stage.sv",
    "rtl/rem_lane.sv",
    "rtl/rem_grid.sv",
    "rtl/rem_reader.sv",
    "rtl/rem_csr.sv",
    "rtl/rem_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "csr_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rem_tb",
    "files": [
      "model/rem_model.sv",
      "tb/rem_stimulus.sv",
      "tb/rem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=rank",
      "+test=errors",
      "+test=directed",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rem_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rem_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
