{
  "top": "harleston_ssa",
  "files": [
    "rtl/ssa_pkg.sv",
    "rtl/ssa_lp_pkg.sv",
    "rtl/harleston_ssa.sv",
    "rtl/ssa_ahb_slave.sv",
    "rtl/ssa_async_fifo.sv",
    "rtl/ssa_bank_arbiter.sv",
    "rtl/ssa_clock_gate.sv",
    "rtl/ssa_clock_leg_off.sv",
    "rtl/ssa_clock_mux.sv",
    "rtl/ssa_clock_mux2.sv",
    "rtl/ssa_clock_or.sv",
    "rtl/ssa_crc32.sv",
    "rtl/ssa_d2h_bridge.sv",
    "rtl/ssa_fis_router.sv",
    "rtl/ssa_free_list.sv",
    "rtl/ssa_h2d_bridge.sv",
    "rtl/ssa_link_fsm.sv",
    "rtl/ssa_link_pipe.sv",
    "rtl/ssa_link_rx.sv",
    "rtl/ssa_link_tx.sv",
    "rtl/ssa_lp_tx_framer.sv",
    "rtl/ssa_order_queue.sv",
    "rtl/ssa_page_buffer.sv",
    "rtl/ssa_page_link_table.sv",
    "rtl/ssa_pb_write_buffer.sv",
    "rtl/ssa_pe_chain.sv",
    "rtl/ssa_phy_port.sv",
    "rtl/ssa_port_engine.sv",
    "rtl/ssa_replay_engine.sv",
    "rtl/ssa_reset_sync.sv",
    "rtl/ssa_rx_fifo.sv",
    "rtl/ssa_scrambler.sv",
    "rtl/ssa_settings.sv",
    "rtl/ssa_sram_bank.sv",
    "rtl/ssa_sync.sv",
    "rtl/ssa_tag_file.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk_g2",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk_g1",
      "period_ns": 13.332,
      "target_ns": 13.332
    },
    {
      "port": "emu_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "lclk_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "emu_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssa_tb",
    "files": [
      "tb/ssa_tb_pkg.sv",
      "tb/ssa_tb_drive.sv",
      "tb/ssa_tb_emulator.sv",
      "tb/ssa_tb_ahb.sv",
      "tb/ssa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gen1",
      "+test=overrun",
      "+test=hold,fifo_threshold",
      "+test=ncq",
      "+test=writes,rate",
      "+test=full",
      "+test=resets",
      "+test=cut",
      "+test=registers,flush",
      "+test=link_loss,link_disable,fifo_full_end,eof_decode_error,escape_handshake,escape_continued_sync,escape_stale_ready",
      "+test=reset_switch_pins,reset_emu_crossing,reset_lclk_crossing,reset_ahb_error,discard,drain,latency_emu_reset,latency_lock_loss"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ssa_ref.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gen2.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
