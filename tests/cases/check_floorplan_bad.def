# ============================================================================
# check_floorplan_bad.def  Floorplan that breaks the macro and pin plan, with
# a scan chain that ends in logic instead of at its scan_out port, and macro
# pins without a diode beside them: the lane-bound buffer's A_CLK (none),
# A_ADDR[6] (one 190 um away) and the gate on its A_DOUT[0] (none), where
# A_ADDR[7] has one beside it
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spey_gw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1970400 1523340 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4063 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 10080 510300 N DO 4063 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 10080 1009260 N DO 4063 BY 1 STEP 480 0 ;
ROW ROW_396 CoreSite 10080 1508220 N DO 4063 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
  - u_lane.u_retry_buffer.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
  - u_lane_txq.u_buffer.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 1171800 ) N ;
  - u_egress_a.u_frame_buffer.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1175520 1319220 ) FS ;
  - u_egress_b.u_frame_buffer.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1175520 11340 ) FS ;
  - u_egress_a.u_gate_list.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1543680 1050840 ) FS ;
  - u_egress_b.u_gate_list.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1543680 351540 ) N ;
  - u_frer.u_stream_table.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 592800 858060 ) N ;
  - u_frer.u_history.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 592800 773640 ) FS ;
  - u_bad.stage_a sg13g2_sdfrbpq_1 + PLACED ( 900000 11340 ) N ;
  - u_bad.gate sg13g2_nand2_1 + PLACED ( 920160 11340 ) N ;
  - u_bad.far_diode sg13g2_antennanp + PLACED ( 500160 1100160 ) N ;
  - u_bad.near_diode sg13g2_antennanp + PLACED ( 379200 1158030 ) N ;
END COMPONENTS
PINS 5 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 50000 1523340 ) N ;
  - lane_rx_clk + NET lane_rx_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1970400 700000 ) N ;
  - rmii_clk + NET rmii_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1970400 760000 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 900000 0 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 910000 0 ) N ;
END PINS
NETS 9 ;
  - core_clk ( PIN core_clk ) ( u_bad.stage_a CLK ) ( u_lane_txq.u_buffer.u_macro A_CLK ) ;
  - lane_rx_clk ( PIN lane_rx_clk ) ;
  - rmii_clk ( PIN rmii_clk ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_bad.stage_a SCD ) ;
  - u_bad.q ( u_bad.stage_a Q ) ( u_bad.gate A ) ;
  - scan_out[0] ( PIN scan_out[0] ) ;
  - u_bad.addr6 ( u_bad.gate Y ) ( u_lane_txq.u_buffer.u_macro A_ADDR[6] ) ( u_bad.far_diode A ) ;
  - u_bad.addr7 ( u_lane_txq.u_buffer.u_macro A_ADDR[7] ) ( u_bad.near_diode A ) ;
  - u_bad.dout0 ( u_lane_txq.u_buffer.u_macro A_DOUT[0] ) ( u_bad.gate B ) ;
END NETS
END DESIGN
