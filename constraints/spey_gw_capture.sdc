# ============================================================================
# spey_gw_capture.sdc  At-speed capture mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl
set constraint_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: the clock controllers pass their launch and capture pulses, lane
# receive registers run on the transmit clock, ctrl and RMII on scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The deselected mux inputs are cut as arcs as well, so that check_setup sees
# one clock per register and the pulses reach the registers only through
# the controllers' gates
set_disable_timing -from A0 -to X [get_cells {u_ctrl_clock_mux.u_cell u_rmii_clock_mux.u_cell u_lane_rx_clock_mux.u_cell}]
set_disable_timing -from A0 -to X [get_cells {u_occ_core.u_capture_mux.u_cell u_occ_lane.u_capture_mux.u_cell}]
set_disable_timing -from A1 -to X [get_cells {u_occ_core.u_shift_mux.u_cell u_occ_lane.u_shift_mux.u_cell}]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333 [get_ports core_clk]

# ----------------------------------------------------------------------------
# lane_tx_clk
# ----------------------------------------------------------------------------

create_clock -name lane_tx_clk -period 10.0 [get_ports lane_tx_clk]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Deselected functional clocks
# ----------------------------------------------------------------------------

# They run on but reach no register through the muxes
create_clock -name ctrl_clk -period 16.667 [get_ports ctrl_clk]
create_clock -name lane_rx_clk -period 10.0 [get_ports lane_rx_clk]
create_clock -name rmii_clk -period 20.0 [get_ports rmii_clk]

# The tester holds the resets still while it shifts and captures. Through
# the synchronizer bypass they reach every register, within half a scan period.
set reset_targets [all_registers]
set reset_bound   20.0

# Two-cycle register paths
set two_cycle_requests 0
set two_cycle_reads    1

source $constraint_dir/spey_gw_common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source $constraint_dir/spey_gw_test_ports.sdc

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# scan_clk stays low while a controller issues its two pulses, and the tester
# pulses scan_clk only after both have ended, so no path is launched by one
# and captured by the other in the same capture. These paths (ctrl to core
# registers, RMII synchronizers, tester ports) are bounded by the scan period.
set asynchronous_crossings {
  scan_clk    core_clk    {all}       "ctrl and RMII registers into the core"
  core_clk    scan_clk    {all}       "core registers into ctrl, RMII and output strobes"
  scan_clk    lane_tx_clk {all}       "tester inputs into lane registers"
  lane_tx_clk scan_clk    {all}       "lane registers to output strobes"
  core_clk    lane_tx_clk {sync fifo} "tokens and lane-bound pages to the transmitter"
  lane_tx_clk core_clk    {sync fifo} "receive words and pointers into the core"
}
source $constraint_dir/spey_gw_crossings.sdc
