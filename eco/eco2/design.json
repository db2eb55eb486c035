{
  "top": "vcb",
  "files": [
    "build/eco2/src/rtl/vcb_pkg.sv",
    "build/eco2/src/rtl/bank.sv",
    "build/eco2/src/rtl/dl_out.sv",
    "build/eco2/src/rtl/frame_reader.sv",
    "build/eco2/src/rtl/framer.sv",
    "build/eco2/src/rtl/ing_packer.sv",
    "build/eco2/src/rtl/ing_parser.sv",
    "build/eco2/src/rtl/ing_port.sv",
    "build/eco2/src/rtl/pass_slice.sv",
    "build/eco2/src/rtl/queue_mgr.sv",
    "build/eco2/src/rtl/regs.sv",
    "build/eco2/src/rtl/scheduler.sv",
    "build/eco2/src/rtl/scrubber.sv",
    "build/eco2/src/rtl/vcb.sv",
    "build/eco2/src/rtl/vcb_async_fifo.sv",
    "build/eco2/src/rtl/vcb_clock_gate.sv",
    "build/eco2/src/rtl/vcb_crc16.sv",
    "build/eco2/src/rtl/vcb_reset_sync.sv",
    "build/eco2/src/rtl/vcb_secded_dec.sv",
    "build/eco2/src/rtl/vcb_secded_enc.sv",
    "build/eco2/src/rtl/vcb_sram_1p512x16.sv",
    "build/eco2/src/rtl/vcb_sram_1p512x64.sv",
    "build/eco2/src/rtl/vcb_sram_2p256x16.sv",
    "build/eco2/src/rtl/vcb_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_ing",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_dl",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ing_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcb_tb",
    "files": [
      "build/eco2/src/tb/vcb_tb_pkg.sv",
      "build/eco2/src/tb/tb_instrument.sv",
      "build/eco2/src/tb/tb_downlink.sv",
      "build/eco2/src/tb/tb_axi_master.sv",
      "build/eco2/src/tb/tb_pass_through.sv",
      "build/eco2/src/tb/vcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=reset_core,log_reset",
      "+test=reset_ing,test_mode_ports",
      "+test=reset_dl_cfg,log_abort,dl_reset_gapless",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=ecc,scrub_hold,log_words",
      "+test=short_flush,last_read,flush_cell_wait",
      "+test=classes",
      "+test=full_buffer",
      "+test=axi,log_meet,axi_response_wait",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/vcb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "dl_word_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
