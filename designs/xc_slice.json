{
  "top": "xc_slice",
  "files": [
    "rtl/xc_pkg.sv",
    "rtl/xc_waksman_stage.sv",
    "rtl/xc_slice_sat_counter.sv",
    "rtl/xc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xc_core_tb",
    "files": [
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
      "rtl/xc_core.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/xc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xc_slice_func.sdc"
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