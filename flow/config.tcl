# ============================================================================
# config.tcl  Flow settings by stage
# ============================================================================

set design_name   spey_gw
set project_root  [file normalize [file join [file dirname [info script]] ..]]
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build/flow"}]
set report_dir    $build_dir/reports
set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_script     $project_root/flow/layer_rc.tcl

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs      [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set sram_libs_slow [lmap master $sram_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_dir          [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$project_root/rtl"}]
set clock_period_ps  8333
set abc_driver       sg13g2_buf_4
set abc_load_ff      10
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}
set pass_buffer      {sg13g2_buf_1 A X}

set clock_gate_cell          {sg13g2_slgcp_1 GATE:CLK:GCLK}
set clock_gate_test_pin      SCE
set clock_gate_min_registers 4

# Clock gates and the second drive of the reset flop stay out of mapping
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count  16
set scan_chain_limit  600
set scan_cell_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_out_buffer   sg13g2_buf_2

# Test clock domain of each functional clock port
set test_domain_of {
  core_clk     core
  lane_tx_clk  lane
  lane_rx_clk  lane
  ctrl_clk     slow
  rmii_clk     slow
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed from the first synthesis: cells after scan plus 801,459 um2 of
# macros at 52% utilization, 1.3:1
set core_width        2169.60
set core_height       1669.08
set core_margin_x     10.08
set core_margin_y     11.34
set target_utilization 0.52
set target_aspect     1.3

set macro_channel     60
set macro_halo        10
set north_strip       120
set egress_channel    150
set frer_channel      200

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set strap_tm1_width    2.2
set strap_tm1_pitch    75.6
set sram_strap_width   1.5
set sram_strap_pitch   9.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      Metal1-Metal5
set clock_layers       Metal3-Metal5
set place_density      0.60
set place_timing_driven 1
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_repair_margin 0.05
set setup_repair_passes 6

# Electrical repair holds slew and load this far (percent) inside the limits
# at the slow corner, and buffers any net longer than max_wire_length (um);
# rebuffer chains whose cells sit within chain_distance (um) are removed
set electrical_margin  20
set max_wire_length    800
set chain_distance     20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cell_lib_fast  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs_fast [lmap master $sram_masters { string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib }]

# Core trunk from u_occ_core to the centre of the core sinks
set trunk_buffer        sg13g2_buf_16
set trunk_spacing       2000
set trunk_ndr           {-width {*2} -spacing {*2}}

set controller_buffer   sg13g2_buf_4

# Clock gates are cloned until each copy drives a group of registers this
# large at most, within this half perimeter (um). At 80 um the widest groups
# of five reached 153.4 ps of clock pin slew at the typical corner behind
# the kit's only clock gate drive (sg13g2_slgcp_1), against 150 ps. By the
# clock wire estimate (0.2 fF/um) about 100 um of wire outweighs five clock
# pins of 2.9 fF (Liberty, typical), so the span is cut to 60 um.
set gate_group_size     5
set gate_group_span     60
set enable_buffer       sg13g2_buf_2
set fanout_limit        8

# Tree builder; the kit's fanout limit of 8 binds clock nets too
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_cluster_size    8
set cts_cluster_diameter 100
set cts_buffer_distance 700

# Loads of tree nets that run round a macro move to the net of their level
# whose route to them is shorter by more than this (um) and whose driver's
# clock arrives within this window (ns, placement estimate) of the old one's
set cts_crossing_detour 100
set cts_crossing_window 0.1

# Subtrees whose sinks all arrive early are delayed by chains of this buffer
# until every sink lies within the window below the latest (ns)
set balance_buffer      sg13g2_buf_2
set balance_step_ns     0.09
set balance_step_max_ns 0.13
set balance_passes      4
set balance_window {
  core_clk     0.45
  lane_tx_clk  0.40
  lane_rx_clk  0.40
}

# Buffers on scan_clk ahead of the lane controller, for the shift mode's
# port register window
set lane_scan_delay_buffers 3

# ctrl_clk is delayed to the mean core insertion within this tolerance, by
# delay cells (about 0.56 ns each at the slow corner) and buffers for the
# rest. Delay cells keep the chain short: 29 buffers stacked at the mux were
# spread by legalization and broke hold at the test inputs.
set ctrl_delay_buffer   sg13g2_dlygate4sd3_1
set ctrl_delay_step_ns  0.60
set ctrl_fine_buffer    sg13g2_buf_2
set ctrl_balance_ns     0.10

set hold_repair_margin  0.10
set cts_setup_passes    2

# Limits held by the clock report (slow corner, from the port)
set clock_targets {
  core  {insertion 3.0 skew 0.6}
  lane  {insertion 2.7 skew 0.5}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Over the 64x64 macros and their Metal5 straps the placement adjustments
# left 1,151 overflows after ten rounds (most of them in Metal4); these
# routed clean in two minutes
set route_adjustment   {Metal2 0.5 Metal3 0.4 Metal4 0.05 Metal5 0.05}

set route_setup_passes 10
# remove_buffers crashes in the global router's net removal once global
# routes exist, so the rebuffer chains are removed after placement only
set route_repair_rounds 1

set antenna_diode      sg13g2_antennanp
set antenna_iterations 5
set antenna_margin     10
# Diodes of the macro pins lie at most this far from them (um)
set diode_max_distance 40
set route_threads      14
set route_end_iteration 64
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Global route stage
# ----------------------------------------------------------------------------

# Setup and hold repair on global routes take the layer values scaled by
# this factor; electrical repair and the reports take them unscaled
# (flow/route_procs.tcl, scale_groute_rc)
set groute_timing_scale 0.65
# Tie cells whose loads lie within this distance (um) of one tie share it,
# up to the kit's fanout limit (flow/route_procs.tcl, share_tie_cells)
set tie_share_distance 20
set tie_share_fanout   8

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Register clock pins farther than this (um, Manhattan) from their leaf
# buffer move to the nearest leaf of the same level (flow/clock_sinks.tcl)
set clock_sink_distance 400
set clock_sink_masters  sg13g2_*df*
# Loads of tree nets that run round a macro move to the net of their level
# whose route to them is shorter by more than this (um, flow/clock_sinks.tcl)
# and whose driver's clock arrives within this window (ns) of the old one's
set clock_sink_detour   100
set clock_sink_window   0.1
# A clock mux's root buffer and its twins whose loads reach farther than this
# (um, Manhattan) share their loads out again by place (flow/clock_sinks.tcl)
set clock_root_reach    200

# Core subtrees whose sinks all arrive early on the extraction of the routed
# tree are delayed by chains of balance_buffer until every sink lies within
# this window below the latest (ns, flow/clock_skew.tcl), in steps as in the
# tree stage
set clock_skew_window      0.45
set clock_skew_step_ns     0.09
set clock_skew_step_max_ns 0.13

# Clock pins moved by name to another leaf net of their tree, for skew. Names
# are those of one netlist, so the list is derived again after every netlist
# change (scripts/clock_report.tcl on the final views, runs/clock_tree.rst).
set clock_sink_moves {}

# Clock ports whose net runs bare to a cell far from the pin get a buffer at
# the pin. rmii_clk ran 1,176 um of Metal5 (680 ohm, 0.294 pF) to its clock
# mux. A timing model is written with an ideal edge at the pin and the flat
# block is timed from the port's driving cell, so the two read that wire
# differently, and the func models put every rmii_clk arc 0.10 ns late
# (runs/handoff.rst).
set clock_port_buffers {
  rmii_clk  sg13g2_buf_16
}

# ----------------------------------------------------------------------------
# ECO second round
# ----------------------------------------------------------------------------

# The second round (flow/eco.tcl with ECO_ROUND=2) repairs what the routing
# of the first left; it keeps hold at this margin rather than the first
# round's, so that it adds no new layer of hold buffers
set eco_second_hold_margin 0.05

# ----------------------------------------------------------------------------
# ECO third round
# ----------------------------------------------------------------------------

# The third round (flow/eco.tcl with ECO_ROUND=3) works on the second
# round's database, with the second round's hold margin. The second
# round's setup repair, timed on placement estimates for the nets it
# changed, put one endpoint at +0.177 ns that read -0.250 ns once routed and
# extracted (closing run E, u_frer.phase to u_frer.u_cam.match[9]). On that
# path an a221oi_1, which the kit has in no stronger drive, drives 231 um of
# wire at 1.37 ns of slew, and the nand4_1 after it takes 0.72 ns from that
# slew. On each path within the setup margin, a logic gate whose output slew
# at the slow corner exceeds this limit (ns) gets a buffer of this master at
# its output, before the setup repair, so that it drives only the buffer.
set eco_path_slew          0.8
set eco_path_buffer        sg13g2_buf_4
set eco_path_count         50

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_threads         12
set eco_modes           {func capture shift}

# Registers, latches, clock gates and macros, whose masters the ECO leaves
# as they are
set eco_sequential_masters {sg13g2_df* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp* sg13g2_slgcp* RM_IHPSG13_*}

# Sign-off keeps the nominal wire resistance and scales capacitance by 1.12
# at the slow corner, 1.00 at the typical and 0.88 at the fast one (its wire
# capacitance figures of the routed run: 1,181, 1,055 and 928 pF). Hold is
# judged at all three.
set eco_rc_rules        $platform_dir/IHP_rcx_patterns.rules
set eco_cap_factor      {slow 1.12 typ 1.00 fast 0.88}

set cell_lib_typ        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs_typ       [lmap master $sram_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]
set eco_corner_libs [dict create \
  slow [concat $cell_lib_slow $sram_libs_slow] \
  typ  [concat $cell_lib_typ $sram_libs_typ] \
  fast [concat $cell_lib_fast $sram_libs_fast]]

# Margins against the extracted corners (percent, ns). Hold is repaired on
# placement estimates for the changed nets, before the router rewires the
# trunk, and a margin of 0.05 ns came out at -0.107 ns once routed and
# extracted on closing run 0's database, and at -0.059 to -0.082 ns in func in
# the closing run B (runs/signoff_run_b.rst). At 0.20 ns the repair stopped
# (RSZ-3009, since mended by holding clock gates by their masters), and at
# 0.15 ns (1,394 cells changed) the router rewired a leaf clock net into an
# antenna violation, on which the antenna repair may not put a diode
# (ODB-0373). Such clock nets are now routed again on their own before the
# diode repair (flow/eco.tcl), and the margin is 0.15 ns.
# Wire RC per micron for the nets that the repair changes, until they are
# routed again, at the slow corner; the other corners' capacitance follows
# eco_cap_factor. On the worst hold paths of closing run C's routed database
# the flow's placement values (3.40E-04 pF/um at every corner) put the data
# delay at the fast corner 18% (shift) and 15% (func) over the extraction,
# and 0.494 ns over it on the worst shift path; 1.60E-04 at the fast corner
# (2.04E-04 here) brought the medians to 10% and 7% over; of the ten worst
# paths of each mode one read 3% under the extraction and the rest 3 to 16%
# over (scripts/estimate_hold_paths.tcl, runs/eco.rst, section 8).
set eco_wire_rc {resistance 1.78E-03 capacitance 2.04E-04}

set eco_electrical_margin 10
set eco_setup_margin      0.1
set eco_hold_margin       0.15

# With all six scenes loaded, repair of every failing endpoint (717) had not
# ended its first pass after 15 minutes. On the worst endpoint alone the
# first 10 iterations gained 0.83 ns in two minutes, and the next ones
# nothing in six, so the repair stops there.
set eco_setup_tns_percent 0
set eco_setup_iterations  10

# Clock nets that the incremental route leaves open are routed again alone
set eco_reroute_rounds    3

# ----------------------------------------------------------------------------
# Area ECO
# ----------------------------------------------------------------------------

# The last stage (flow/eco_area.tcl) gives each macro clock pin its diode and
# wins back the area that the macro diodes take. Ties of macro inputs share
# one tie within this distance (um, Manhattan, from the kept tie to the pin):
# a tie net carries no edge, and each macro input on it keeps its own diode
set area_tie_distance       40
# Signal buffers of four or more drives then take the next smaller master,
# where their output's setup slack over every scene is at least the floor
# (ns), until the placed area, fill left out, reaches the target (percent of
# the core; the floorplan check holds it to 50 to 62%). A buffer whose slack
# falls by more than area_slack_kept (ns) or that breaks a limit on the same
# parasitics takes its master back.
set area_target_utilization 61.9
set area_slack_floor        1.0
set area_slack_kept         0.2
