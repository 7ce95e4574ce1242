# ============================================================================
# estimate_hold_paths.tcl  Placement wire estimates against extraction on the
# worst hold paths of one mode at one corner
# ============================================================================
#
# Diagnostic, outside the flow. Reads CAL_DB with the extracted parasitics
# CAL_SPEF at corner CAL_CORNER, takes the CAL_COUNT worst hold paths of mode
# CAL_MODE, one per endpoint, and gives each path's data delay (data arrival
# less the launch clock's arrival) on the extraction. It then times the same
# paths on placement estimates for each signal wire RC of CAL_RC (a list of
# {name kohm_per_um pf_per_um}), and writes to CAL_REPORT the ratio of estimated to extracted data delay
# (median and mean) and the paths. The data delay leaves out the launch
# clock, so the clock nets' parasitics count only through the launch slew.

source [file join [file dirname [info script]] .. flow config.tcl]

set db     $::env(CAL_DB)
set spef   $::env(CAL_SPEF)
set corner $::env(CAL_CORNER)
set mode   $::env(CAL_MODE)
set count  $::env(CAL_COUNT)
set rcs    $::env(CAL_RC)
set out    $::env(CAL_REPORT)

set libs $eco_corner_libs

read_db $db
set_thread_count $thread_count
define_corners $corner
foreach lib [dict get $libs $corner] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/spey_gw_$mode.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc data_delay {path_end} {
  return [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e9}]
}

# Extraction; with CAL_SPEF set to none, as a test of the script, the
# flow's own estimate stands in for it
estimate_parasitics -placement
if {$spef ne "none"} {
  read_spef $spef
}
set pairs {}
foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [[$path_end vertex] pin]]
  lappend pairs [list $start $end [data_delay $path_end] [expr {[$path_end slack] * 1e9}]]
}
if {![llength $pairs]} {
  error "estimate_hold_paths: no hold path found"
}

set channel [open $out w]
puts $channel "estimate_hold_paths: $db, $spef, mode $mode, corner $corner, [llength $pairs] worst hold paths"
foreach rc $rcs {
  lassign $rc name resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  set ratios {}
  set rows {}
  foreach pair $pairs {
    lassign $pair start end extracted slack
    set path_ends [find_timing_paths -path_delay min -from [pin_or_port $start] -to [pin_or_port $end]]
    if {![llength $path_ends]} {
      error "estimate_hold_paths: no path from $start to $end"
    }
    set estimated [data_delay [lindex $path_ends 0]]
    lappend ratios [expr {$estimated / $extracted}]
    lappend rows [format "  %8.3f %8.3f %8.3f  %s -> %s" $slack $extracted $estimated $start $end]
  }
  set sorted [lsort -real $ratios]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set mean [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
  puts $channel [format "%-12s R %.3e C %.3e  estimate/extraction median %.3f mean %.3f" $name $resistance $capacitance $median $mean]
  foreach row [lrange $rows 0 9] {
    puts $channel $row
  }
}
close $channel
puts [exec cat $out]
exit 0
