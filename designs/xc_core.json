{
  "top": "xc_core",
  "files": [
    "rtl/xc_pkg.sv",
    "rtl/xc_waksman_stage.sv",
    "rtl/xc_slice_sat_counter.sv",
    "rtl/xc_slice.sv",
    "rtl/xc_sync.sv",
    "rtl/xc_reset_sync.sv",
    "rtl/xc_ready_sync.sv",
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
      "+test=counters",
      "+test=edges",
      "+test=refusals",
      "+test=pclk_stop",
      "+test=faults +sram_fault=u_settings0:5:65:40000:40480,u_settings0:22:72:41000:41480,u_settings1:2:79:42000:42480,u_settings1:14:86:43000:43480,u_settings1:25:93:44000:44480,u_settings2:6:100:45000:45480,u_settings2:19:107:46000:46480,u_settings3:3:66:47000:47480,u_settings3:15:73:48000:48480,u_settings3:24:80:49000:49480,u_settings4:4:87:50000:50480,u_settings4:17:94:51000:51480,u_settings2:28:101:52000:52480,u_settings0:29:108:53000:53480,u_settings1:30:67:54000:54480,u_settings2:31:74:55000:55480,u_settings3:29:81:56000:56480,u_settings4:25:88:57000:57480,u_settings4:31:95:58000:58480,u_settings3:10:64:65000:130600,u_settings1:8:84:133600:143600"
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