{
  "top": "biarritz_swi",
  "files": [
    "rtl/swi_sync.sv",
    "rtl/swi_reset_sync.sv",
    "rtl/swi_clock_gate.sv",
    "rtl/swi_sram_256x32.sv",
    "rtl/swi_sram_512x32.sv",
    "rtl/swi_skid.sv",
    "rtl/swi_pix_in.sv",
    "rtl/swi_tracker.sv",
    "rtl/swi_sequencer.sv",
    "rtl/swi_remap_lane.sv",
    "rtl/swi_remap.sv",
    "rtl/swi_stitch_search.sv",
    "rtl/swi_stitch.sv",
    "rtl/swi_compare.sv",
    "rtl/swi_cluster.sv",
    "rtl/swi_record_fifo.sv",
    "rtl/swi_row_out.sv",
    "rtl/swi_apb.sv",
    "rtl/swi_regs.sv",
    "rtl/biarritz_swi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "swi_tb",
    "files": [
      "model/swi_model_pkg.sv",
      "tb/swi_tb_pkg.sv",
      "tb/swi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pix_reset",
      "+test=apb_reset",
      "+test=apb_handshake",
      "+test=malformed",
      "+test=tracker",
      "+test=tracker_write",
      "+test=row_stall",
      "+test=def_stall",
      "+test=map_collide",
      "+test=stitch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/swi_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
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
