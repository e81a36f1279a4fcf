{
  "top": "xc_core",
  "files": [
    "rtl/xc_pkg.sv",
    "rtl/xc_waksman_stage.sv",
    "rtl/xc_slice_sat_counter.sv",
    "rtl/xc_slice.sv",
    "rtl/xc_sync.sv",
    "rtl/xc_reset_sync.sv",
    "rtl/xc_clock_gate.sv",
    "rtl/xc_settings_ram.sv",
    "rtl/xc_map_ram.sv",
    "rtl/xc_engine.sv",
    "rtl/xc_settings_read.sv",
    "rtl/xc_control.sv",
    "rtl/xc_apb_port.sv",
    "rtl/xc_apb_core.sv",
    "rtl/xc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xc_core_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/xc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=engine",
      "+test=swap",
      "+test=errors",
      "+test=resets",
      "+test=frames",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "xc_slice"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xc_core_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}