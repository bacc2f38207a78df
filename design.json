{
  "top": "bormio_cmp",
  "files": [
    "rtl/bormio_cmp.sv",
    "rtl/cmp_apb_bridge.sv",
    "rtl/cmp_axi_master.sv",
    "rtl/cmp_candidate.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_decode.sv",
    "rtl/cmp_display_ctrl.sv",
    "rtl/cmp_drive.sv",
    "rtl/cmp_grid_reader.sv",
    "rtl/cmp_reencode.sv",
    "rtl/cmp_reencode_compress.sv",
    "rtl/cmp_regs.sv",
    "rtl/cmp_reset_sync.sv",
    "rtl/cmp_sense_buf.sv",
    "rtl/cmp_sram_256x32.sv",
    "rtl/cmp_sram_512x32.sv",
    "rtl/cmp_strip_fetch.sv",
    "rtl/cmp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "bormio_cmp_tb",
    "files": [
      "tb/cmp_tb_pkg.sv",
      "tb/bormio_cmp_tb.sv",
      "tb/cmp_apb_master.sv",
      "tb/cmp_axi_slave.sv",
      "tb/cmp_display_check.sv",
      "tb/cmp_pixel_source.sv",
      "tb/cmp_sense_source.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2",
      "+test=apb_resets",
      "+test=axi_review",
      "+test=sense_review",
      "+test=errors",
      "+test=enable_sync",
      "+test=frame_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bormio_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/layout.mk",
    "sdc": [
      "constraints/bormio_cmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_display_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
