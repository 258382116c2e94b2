{
  "top": "dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/axis_input.sv",
    "rtl/filter_lane.sv",
    "rtl/horizontal_filter.sv",
    "rtl/vertical_filter.sv",
    "rtl/classifier.sv",
    "rtl/line_store.sv",
    "rtl/dering.sv",
    "rtl/axis_output.sv",
    "rtl/dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=offsets",
      "+test=registers",
      "+test=resets",
      "+test=protocol",
      "+test=first_frame",
      "+test=drain",
      "+test=accept_wait",
      "+test=accept_two"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/dbf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
