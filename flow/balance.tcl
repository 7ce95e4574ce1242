# ============================================================================
# balance.tcl  Branch balance after the functional hold repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set input  [expr {[info exists ::env(BALANCE_INPUT)] ? $::env(BALANCE_INPUT) : "$build_dir/6_2_func.odb"}]
set output [expr {[info exists ::env(BALANCE_OUTPUT)] ? $::env(BALANCE_OUTPUT) : "$build_dir/6_3_balance.odb"}]

read_db $input
define_corners slow
read_liberty -corner slow $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -corner slow $lib
}
set_thread_count $thread_count

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
  error "balance: the functional constraints name objects that do not exist"
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_procs.tcl]

# The passes run on placement estimates with the clock wire values of
# flow/layer_rc.tcl. On the routed database of closing run 0 these
# gave every core sink within 0.06 ns rms of the extraction, while the
# global-route estimate put the latest sinks up to 0.9 ns late, and balancing
# against it delayed the early branches by as much.
proc clock_estimate {} {
  estimate_parasitics -placement
}

set trunk_index 0
while {[$block findNet clock_trunk_net_[expr {$trunk_index + 1}]] ne "NULL"} {
  incr trunk_index
}
set balance_roots [list \
  core_clk    [$block findNet clock_trunk_net_$trunk_index] \
  lane_tx_clk [output_net u_occ_lane.u_shift_mux.u_cell X] \
  lane_rx_clk [output_net u_lane_rx_clock_mux.u_cell X]]

clock_estimate
foreach {clock root} $balance_roots {
  set window [expr {[dict get $balance_window $clock] * 1e-9}]
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set added [balance_domain $clock $root $window [expr {$balance_step_ns * 1e-9}] [expr {$balance_step_max_ns * 1e-9}] late_$pass]
    if {!$added} break
    detailed_placement
    clock_estimate
  }
}

# ----------------------------------------------------------------------------
# Lane scan clock
# ----------------------------------------------------------------------------

# In shift mode scan_clk reaches the lane registers through the lane
# controller 1.2 ns before it reaches the mean of the core registers, and
# sign-off holds the port registers of both domains to one mean. A chain of
# buffers ahead of the lane controller's shift input delays the lane tree
# in shift mode alone.
set lane_shift_input [[$block findInst u_occ_lane.u_shift_mux.u_cell] findITerm A1]
insert_chain [$lane_shift_input getNet] $balance_buffer [lrepeat $lane_scan_delay_buffers [centre $lane_shift_input]] lane_scan_delay [list $lane_shift_input]
detailed_placement

set report $report_dir/balance.rpt
set channel [open $report w]
puts $channel [format "%-12s %7s %10s %10s %10s" clock sinks min_ns max_ns skew_ns]
foreach {clock root} $balance_roots {
  lassign [dict get [subtree_spans [sink_arrivals $clock] $root] ""] earliest latest sink_count
  puts $channel [format "%-12s %7d %10.3f %10.3f %10.3f" $clock $sink_count [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
}

# Latest core sink, cell by cell from the port
puts $channel [format "\n%-48s %-18s %-11s %8s %8s" "latest core_clk sink path" cell part at_ns step_ns]
set previous 0.0
foreach row [latest_sink_path core_clk] {
  lassign $row name master part time
  if {$time eq ""} {
    set time $previous
  }
  puts $channel [format "%-48s %-18s %-11s %8.3f %8.3f" $name $master $part $time [expr {$time - $previous}]]
  set previous $time
}
close $channel
puts [exec cat $report]

optimize_mirroring
check_placement -verbose
global_connect
write_db $output
