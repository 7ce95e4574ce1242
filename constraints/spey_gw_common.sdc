# ============================================================================
# spey_gw_common.sdc  Electrical settings and resets for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The four reset ports are asynchronous to every clock, so they carry no input
# delay, only a bound on the way to the registers that each mode names
set reset_ports [get_ports {core_rst_n ctrl_rst_n lane_rst_n rmii_rst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports -to $reset_targets -comment "asynchronous resets, bounded to the registers that they reach in this mode"
set_false_path -hold -from $reset_ports -comment "asynchronous resets have no hold relation to any clock"
