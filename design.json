{
  "top": "spey_gw",
  "files": [
    "rtl/spey_sync.sv",
    "rtl/spey_pulse_sync.sv",
    "rtl/spey_reset_sync.sv",
    "rtl/spey_async_fifo.sv",
    "rtl/spey_clock_gate.sv",
    "rtl/spey_clock_mux.sv",
    "rtl/spey_sram_2p512x32.sv",
    "rtl/spey_sram_1p512x64.sv",
    "rtl/spey_sram_1p256x32.sv",
    "rtl/spey_sram_1p64x64.sv",
    "rtl/spey_conv.sv",
    "rtl/spey_conv_crc32.sv",
    "rtl/spey_conv_eth_to_lane.sv",
    "rtl/spey_conv_framer.sv",
    "rtl/spey_conv_lane_to_eth.sv",
    "rtl/spey_conv_registers.sv",
    "rtl/spey_egress.sv",
    "rtl/spey_egress_gate.sv",
    "rtl/spey_egress_space.sv",
    "rtl/spey_egress_store.sv",
    "rtl/spey_frer.sv",
    "rtl/spey_frer_cam.sv",
    "rtl/spey_frer_recovery.sv",
    "rtl/spey_frer_seqgen.sv",
    "rtl/spey_lane.sv",
    "rtl/spey_lane_crc16.sv",
    "rtl/spey_lane_crc8.sv",
    "rtl/spey_lane_rx.sv",
    "rtl/spey_lane_tx.sv",
    "rtl/spey_lane_txq.sv",
    "rtl/spey_lane_txq_core.sv",
    "rtl/spey_lane_txq_lane.sv",
    "rtl/spey_occ.sv",
    "rtl/spey_regs.sv",
    "rtl/spey_reg_select.sv",
    "rtl/spey_rmii_mac.sv",
    "rtl/spey_rmii_rx.sv",
    "rtl/spey_rmii_tx.sv",
    "rtl/spey_token_alloc.sv",
    "rtl/spey_tsx.sv",
    "rtl/spey_tsx_adder.sv",
    "rtl/spey_tsx_translator.sv",
    "rtl/spey_gw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ctrl_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "lane_tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rmii_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rmii_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spey_gw_tb",
    "files": [
      "tb/spey_ref_model.sv",
      "tb/spey_bench.sv",
      "tb/spey_lane_peer.sv",
      "tb/spey_rmii_phy.sv",
      "tb/spey_axi_master.sv",
      "tb/spey_gw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lane_errors",
      "+test=credit",
      "+test=frer",
      "+test=gates",
      "+test=timestamps",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_lane",
      "+test=reset_rmii",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/spey_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/spey_gw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rx_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}