{
  "top": "andernach_tpl",
  "files": [
    "rtl/tpl_sync.sv",
    "rtl/tpl_reset_sync.sv",
    "rtl/tpl_clock_gate.sv",
    "rtl/tpl_sram_2p.sv",
    "rtl/tpl_async_fifo.sv",
    "rtl/tpl_reconcile.sv",
    "rtl/tpl_slice.sv",
    "rtl/tpl_crossbar.sv",
    "rtl/tpl_lane_packer.sv",
    "rtl/tpl_frame_timer.sv",
    "rtl/tpl_config.sv",
    "rtl/andernach_tpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_andernach_tpl",
    "files": [
      "tb/tpl_bench_pkg.sv",
      "tb/tb_andernach_tpl.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=factor",
      "+test=tables",
      "+test=sysref",
      "+test=packets",
      "+test=resets",
      "+test=reset_min",
      "+test=crossbar",
      "+test=scan_mode",
      "+test=resets +seed=2",
      "+test=reset_min +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/andernach_tpl_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
