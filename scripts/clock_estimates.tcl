# ============================================================================
# clock_estimates.tcl  Core clock arrivals on placement and global-route
# estimates of one database
# ============================================================================
#
# Diagnostic, outside the flow. Reads ESTIMATE_DB (a database after the tree
# stage), routes it globally as flow/route_global.tcl does, and prints the
# core_clk registers' clock pin arrivals at the slow corner in func (count,
# earliest, mean, latest) and the worst setup slack, first on the placement
# estimate and then on the global-route estimate.

source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(ESTIMATE_DB)
set_thread_count $thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

define_corners slow
foreach lib [dict get $eco_corner_libs slow] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/spey_gw_func.sdc
source $rc_script

proc sink_line {label} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "direction==input"] {
    if {![get_property $pin is_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "clock_estimates: no core_clk register has an arrival"
  }
  set sorted [lsort -real $arrivals]
  puts [format "clock_estimates: %-10s core_clk sinks %d earliest %.3f mean %.3f latest %.3f ns, worst setup slack %.3f ns" \
    $label [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end] \
    [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

estimate_parasitics -placement
sink_line placement
estimate_parasitics -global_routing
sink_line global
exit 0
