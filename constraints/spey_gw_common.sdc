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

# The hand-off timing models are written without port drivers, because
# write_timing_model counts a driver's delay into every arc of the model and
# the chip times its own driver again
if {![info exists ::timing_model_session] || !$::timing_model_session} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The four reset ports are asynchronous to every clock, so they carry no input
# delay, only a bound on the way to the registers that each mode names
set reset_ports [get_ports {core_rst_n ctrl_rst_n lane_rst_n rmii_rst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports -to $reset_targets -comment "asynchronous resets, bounded to the registers that they reach in this mode"
set_false_path -hold -from $reset_ports -comment "asynchronous resets have no hold relation to any clock"

# ----------------------------------------------------------------------------
# Register requests
# ----------------------------------------------------------------------------

# The ctrl-side request flops load only while no request is outstanding, last at
# the edge that moves the request toggle, and the core side uses them no earlier
# than two core cycles later: one cycle to see the toggle, one to start the
# access (assertion in spey_regs). The units register their select and write
# strobe, so the address decode and write data into the units have these two
# cycles. Only func times ctrl_clk against core_clk. In
# capture the request flops run on scan_clk, whose paths into core_clk the
# test clock bound of spey_gw_crossings.sdc already takes, so the mode files
# set two_cycle_requests to 1 in func alone.
if {$two_cycle_requests} {
  set request_fields [get_cells {u_regs.request_addr* u_regs.request_wdata* u_regs.request_strobe_full* u_regs.busy_write*}]
  set_multicycle_path -setup 2 -from $request_fields -to [get_clocks core_clk] -comment "request held from two core cycles before its first use"
  set_multicycle_path -hold -end 1 -from $request_fields -to [get_clocks core_clk] -comment "hold counted in core_clk cycles (-end), so it stays at the launch edge"
}

# ----------------------------------------------------------------------------
# Register reads
# ----------------------------------------------------------------------------

# In shift every scan flop takes SCD, and spey_gw_shift.sdc cuts the D pins of
# answer_rdata with the others, so the mode files set two_cycle_reads to 1 in
# func and capture alone
if {$two_cycle_reads} {
  set read_data_pins [get_pins {u_regs.answer_rdata*/D}]

  # The register block takes a unit's read data one cycle after its reg_ready, and
  # the registered read offsets and the request stay fixed until then (assertions
  # in spey_regs and in each unit prove it), so these paths have two cycles. A
  # scanned state in capture need not follow the access protocol, so at-speed
  # patterns must not observe these D pins (doc/integration.rst, test protocol).
  set read_offsets [get_cells {u_regs.request_addr* u_regs.window* u_frer.access_addr* u_frer.access_read* u_conv.u_registers.read_offset* u_tsx.read_index* u_tsx.read_outside* u_tsx.read_pending* u_lane_txq.u_core.read_lost* u_lane_txq.u_core.read_standby_dropped* u_egress_*.u_gate.reply_offset* u_egress_*.u_gate.reply_list*}]
  set_multicycle_path -setup 2 -from $read_offsets -to $read_data_pins -comment "read offsets held one cycle past reg_ready"
  set_multicycle_path -hold -end 1 -from $read_offsets -to $read_data_pins -comment "hold counted in capture cycles (-end), so it stays at the launch edge"

  # Configuration registers change only in a selected register write, and a unit is
  # selected only in the first cycle of an access (assertion in spey_regs), so they
  # hold through a read as the offsets do
  set read_configuration [get_cells {u_frer.u_cam.entry_valid* u_frer.u_cam.entry_da* u_frer.control_interval* u_conv.u_registers.destination* u_conv.u_registers.source* u_conv.u_registers.ethertype* u_conv.u_registers.pcp* u_conv.u_registers.vid* u_tsx.tsn_step* u_tsx.lane_step* u_tsx.l2t_reference_in* u_tsx.l2t_reference_out* u_tsx.l2t_ratio* u_tsx.t2l_reference_in* u_tsx.t2l_reference_out* u_tsx.t2l_ratio* u_egress_*.u_gate.gate_enable* u_egress_*.u_gate.admin_length* u_egress_*.u_gate.admin_cycle*}]
  set_multicycle_path -setup 2 -from $read_configuration -to $read_data_pins -comment "configuration written only by a register write, one access at a time"
  set_multicycle_path -hold -end 1 -from $read_configuration -to $read_data_pins -comment "hold counted in capture cycles (-end), so it stays at the launch edge"
}
