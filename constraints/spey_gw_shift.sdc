# ============================================================================
# spey_gw_shift.sdc  Scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl
set constraint_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scanned register is clocked by scan_clk and takes SCD
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional inputs of the muxes are deselected by the constants above;
# their arcs are cut too so that check_setup sees one clock per register
set_disable_timing -from A0 -to X [get_cells {u_ctrl_clock_mux.u_cell u_rmii_clock_mux.u_cell u_lane_rx_clock_mux.u_cell}]
set_disable_timing -from A0 -to X [get_cells {u_occ_core.u_shift_mux.u_cell u_occ_lane.u_shift_mux.u_cell}]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# core_clk and lane_tx_clk
# ----------------------------------------------------------------------------

# Both keep running in shift. They reach only the clock controllers and the
# reset synchronizers that feed them, which are not scanned.
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name lane_tx_clk -period 10.0 [get_ports lane_tx_clk]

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
set two_cycle_reads    0

source $constraint_dir/spey_gw_common.sdc

# ----------------------------------------------------------------------------
# Functional data inputs
# ----------------------------------------------------------------------------

# Scan flops and their D pins
set scan_flop_functional_d_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend scan_flop_functional_d_pins [get_pins [get_full_name $cell]/D]
  }
}

# With scan_en high every scan flop takes SCD, so its D input is never
# captured in shift (the scan shift simulation of every chain shows it). The
# kit's Liberty gives the D checks no scan-enable condition, so they are cut
# here, and the flops that are not scanned keep theirs.
set_false_path -to $scan_flop_functional_d_pins -comment "scan_en is held at 1 in this mode, so every scan flop takes SCD and never D"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source $constraint_dir/spey_gw_test_ports.sdc
