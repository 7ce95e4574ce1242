# ============================================================================
# spey_gw_func.sdc  Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl
set constraint_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test logic is held off: the clock muxes pass the functional clocks, the
# clock controllers pass their clock unchanged and scan flops take D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The deselected clock inputs are also cut as arcs, because check_setup traces
# clocks without constants and would see every register behind a mux as
# clocked twice
set_disable_timing -from A1 -to X [get_cells {u_ctrl_clock_mux.u_cell u_rmii_clock_mux.u_cell u_lane_rx_clock_mux.u_cell}]
set_disable_timing -from A1 -to X [get_cells {u_occ_core.u_capture_mux.u_cell u_occ_lane.u_capture_mux.u_cell}]
set_disable_timing -from A1 -to X [get_cells {u_occ_core.u_shift_mux.u_cell u_occ_lane.u_shift_mux.u_cell}]

# ----------------------------------------------------------------------------
# core_clk and ctrl_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333 [get_ports core_clk]

# The chip divider makes ctrl_clk from core_clk, 2:1 and in phase. Declaring it
# at the port as a generated clock times the paths between the two as
# synchronous, which the register interface relies on.
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctrl_clk]

# ----------------------------------------------------------------------------
# Lane clocks
# ----------------------------------------------------------------------------

create_clock -name lane_tx_clk -period 10.0 [get_ports lane_tx_clk]
create_clock -name lane_rx_clk -period 10.0 [get_ports lane_rx_clk]

# The transmit clock leaves with the data, and the far end samples against it
create_generated_clock -name lane_tx_fwd_clk -source [get_ports lane_tx_clk] -divide_by 1 [get_ports lane_tx_fwd_clk]

# ----------------------------------------------------------------------------
# rmii_clk and scan_clk
# ----------------------------------------------------------------------------

create_clock -name rmii_clk -period 20.0 [get_ports rmii_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Resets reach only the reset pins of their two-flop synchronizers here, within
# one core period
set reset_targets [get_pins {u_rst_*.stage*/RESET_B u_*_down_*.stage*/RESET_B}]
set reset_bound   8.0

# Two-cycle register paths
set two_cycle_requests 1
set two_cycle_reads    1

source $constraint_dir/spey_gw_common.sdc

# ----------------------------------------------------------------------------
# AXI4-Lite interface
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set ctrl_outside [at_mean_arrival ctrl_clk]
set_input_delay  {*}$ctrl_outside -max 6.7 $axi_inputs
set_input_delay  {*}$ctrl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 6.7 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Lane interface
# ----------------------------------------------------------------------------

set lane_inputs  [get_ports {lane_rx_data* lane_rx_k*}]
set lane_outputs [get_ports {lane_tx_data* lane_tx_k*}]
set_input_delay  -clock lane_rx_clk -max 4.5 $lane_inputs
set_input_delay  -clock lane_rx_clk -min 1.0 $lane_inputs
set_output_delay -clock lane_tx_fwd_clk -max 4.5 $lane_outputs
set_output_delay -clock lane_tx_fwd_clk -min 0.0 $lane_outputs

# The forwarded clock itself must leave within one period of its source
set_output_delay -clock lane_tx_clk 0.0 [get_ports lane_tx_fwd_clk]

# ----------------------------------------------------------------------------
# RMII interface
# ----------------------------------------------------------------------------

set rmii_inputs  [get_ports {rmii_a_rxd* rmii_a_crs_dv rmii_a_rx_er rmii_b_rxd* rmii_b_crs_dv rmii_b_rx_er}]
set rmii_outputs [get_ports {rmii_a_txd* rmii_a_tx_en rmii_b_txd* rmii_b_tx_en}]
set_input_delay  -clock rmii_clk -max 10.0 $rmii_inputs
set_input_delay  -clock rmii_clk -min 2.0 $rmii_inputs
set_output_delay -clock rmii_clk -max 11.0 $rmii_outputs
set_output_delay -clock rmii_clk -min 0.0 $rmii_outputs

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

set_input_delay  -clock scan_clk 0.0 [get_ports scan_in*]
set_output_delay -clock scan_clk 0.0 [get_ports scan_out*]

# The register or input port that feeds a scan data pin, through buffers
proc chain_source {pin launch_clock} {
  for {set step 0} {$step < 32} {incr step} {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port]} {
      return $port
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [dict exists $launch_clock [get_full_name $driver]]} {
      return $driver
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      return $driver
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return {}
}

# Chain links between unrelated clocks
set launch_clock [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -output_pins] {
    dict lappend launch_clock [get_full_name $pin] [get_name $clock]
  }
}
set scan_data_pins [get_pins -quiet {*/SCD}]
set scan_links_between_clocks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -data_pins] {
    if {![string match */SCD [get_full_name $pin]]} continue

    # Before stitching a scan data pin is on no net (the timer names it NULL)
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set source [chain_source $pin $launch_clock]
    if {[llength $source]} {
      set source [get_full_name $source]
    }
    if {![dict exists $launch_clock $source] || [get_name $clock] ni [dict get $launch_clock $source]} {
      lappend scan_links_between_clocks $pin
    }
  }
}

# With scan_en low the scan data pins are deselected. Where a chain joins
# registers of clocks that are unrelated in this mode (ctrl with RMII, lane
# transmit with receive, scan_in into the first flop), the link is bounded
# without a clock relation. Links inside one clock keep their setup check.
if {[llength $scan_links_between_clocks]} {
  set_max_delay 8.333 -ignore_clock_latency -to $scan_links_between_clocks -comment "scan chain links between unrelated clocks, deselected while scan_en is 0"
}

# Hold on a scan data pin is checked in shift mode. Before scan insertion
# there are no such pins.
if {[llength $scan_data_pins]} {
  set_false_path -hold -to $scan_data_pins -comment "scan_en is held at 0 in this mode, so no scan data pin reaches a register output"
}

# Each scan_out only mirrors the last register of its chain, which nothing
# outside the block reads with scan_en low
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

set asynchronous_crossings {
  lane_rx_clk core_clk    {sync fifo} "receive words into the core"
  core_clk    lane_rx_clk {sync}      "read pointer back to the receiver"
  core_clk    lane_tx_clk {sync fifo} "tokens and lane-bound pages to the transmitter"
  lane_tx_clk core_clk    {sync fifo} "pointers, status and freed pages back to the core"
  rmii_clk    core_clk    {sync fifo} "received bytes into the core"
  core_clk    rmii_clk    {sync fifo} "transmit bytes to the MACs"
}
source $constraint_dir/spey_gw_crossings.sdc
