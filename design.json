{
  "top": "vcb",
  "files": [
    "rtl/vcb_pkg.sv",
    "rtl/bank.sv",
    "rtl/dl_out.sv",
    "rtl/frame_reader.sv",
    "rtl/framer.sv",
    "rtl/ing_packer.sv",
    "rtl/ing_parser.sv",
    "rtl/ing_port.sv",
    "rtl/pass_slice.sv",
    "rtl/queue_mgr.sv",
    "rtl/regs.sv",
    "rtl/scheduler.sv",
    "rtl/scrubber.sv",
    "rtl/vcb.sv",
    "rtl/vcb_async_fifo.sv",
    "rtl/vcb_clock_gate.sv",
    "rtl/vcb_crc16.sv",
    "rtl/vcb_reset_sync.sv",
    "rtl/vcb_secded_dec.sv",
    "rtl/vcb_secded_enc.sv",
    "rtl/vcb_sram_1p512x16.sv",
    "rtl/vcb_sram_1p512x64.sv",
    "rtl/vcb_sram_2p256x16.sv",
    "rtl/vcb_sync2.sv"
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
      "tb/vcb_tb_pkg.sv",
      "tb/tb_instrument.sv",
      "tb/tb_downlink.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_pass_through.sv",
      "tb/vcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=reset_core",
      "+test=reset_ing",
      "+test=reset_dl_cfg",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=ecc,scrub_hold",
      "+test=short_flush,last_read",
      "+test=classes",
      "+test=full_buffer",
      "+test=axi",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vcb_model.py",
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
