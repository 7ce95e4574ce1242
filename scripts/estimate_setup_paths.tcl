# ============================================================================
# estimate_setup_paths.tcl  Global-route estimates against extraction on the
# worst setup paths of func at the slow corner
# ============================================================================
#
# Diagnostic, outside the flow, in two sessions:
#   EST_STEP=global     reads EST_DB (a database after global routing, such
#                       as 7_groute.odb), routes it globally as the flow does,
#                       times it on the global-route estimate and writes the
#                       EST_COUNT worst setup paths, one per endpoint, to
#                       EST_PATHS with their figures
#   EST_STEP=extracted  reads EST_DB (the routed database made from it, such
#                       as 8_route.odb) with the extraction EST_SPEF, times
#                       the same start and end points and writes EST_REPORT:
#                       for each path the slack, the launch and capture clock
#                       latencies and the data delay (data arrival less the
#                       launch latency) on both, and the medians over all
#                       paths. With EST_SPEF set to none, as a test of the
#                       script, the placement estimate stands in for the
#                       extraction.
# EST_FULL paths are also reported in full on both, into EST_REPORT.full.

source [file join [file dirname [info script]] .. flow config.tcl]

set step $::env(EST_STEP)
set db   $::env(EST_DB)
set paths_file $::env(EST_PATHS)

read_db $db
set_thread_count $thread_count
if {$step eq "global"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
}
define_corners slow
foreach lib [dict get $eco_corner_libs slow] {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/spey_gw_func.sdc
source $rc_script

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Clock arrival at the clock pin of the cell that launches from pin (ns);
# 0 for a port. One corner is loaded, so the late arrival is the slow one's.
proc launch_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin is_clock] && [get_property $clock_pin direction] eq "input"} {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        return $arrival
      }
    }
  }
  error "estimate_setup_paths: no clock arrival at the cell of $name"
}

# Slack, capture latency and data arrival of one path end (ns). The launch
# latency is read afterwards (launch_arrival): querying arrivals while path
# ends are held crashes the timer.
proc raw_figures {path_end} {
  return [list [expr {[$path_end slack] * 1e9}] [expr {[$path_end target_clk_delay] * 1e9}] \
    [expr {[$path_end data_arrival_time] * 1e9}]]
}

# Slack, launch latency, capture latency and data delay (ns)
proc figures {start raw} {
  lassign $raw slack capture arrival
  set launch [launch_arrival $start]
  return [list $slack $launch $capture [expr {$arrival - $launch}]]
}

# Full reports of the paths between the pairs {start end}, into file
proc write_full_reports {pairs file label} {
  set channel [open $file w]
  foreach pair $pairs {
    lassign $pair start end
    puts $channel "==== $start -> $end on $label"
    tee -quiet -variable text [list report_checks -from [pin_or_port $start] -to [pin_or_port $end] -path_delay max -fields {slew cap fanout} -digits 3]
    puts $channel $text
  }
  close $channel
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# EST_LAYER_SCALE scales every layer's resistance and capacitance of
# flow/layer_rc.tcl (vias kept), to try a correction of the global-route
# estimate; EST_PAIRS times the start and end points of an earlier paths file
# instead of the worst paths.
if {$step eq "global"} {
  if {[info exists ::env(EST_LAYER_SCALE)]} {
    set scale $::env(EST_LAYER_SCALE)
    set channel [open $rc_script]
    set scaled 0
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^set_layer_rc -layer (\S+) +-resistance (\S+) +-capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
        incr scaled
      }
    }
    close $channel
    if {$scaled != 5} {
      error "estimate_setup_paths: $scaled layers scaled in $rc_script, 5 expected"
    }
    puts "estimate_setup_paths: layer RC scaled by $scale"
  }
  estimate_parasitics -global_routing
  set channel [open $paths_file w]
  set written 0
  set raws {}
  if {[info exists ::env(EST_PAIRS)]} {
    set pairs_channel [open $::env(EST_PAIRS)]
    foreach row [split [string trim [read $pairs_channel]] "\n"] {
      lassign $row start end
      set path_ends [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]]
      if {![llength $path_ends]} {
        error "estimate_setup_paths: no path from $start to $end"
      }
      lappend raws [list $start $end [raw_figures [lindex $path_ends 0]]]
      unset path_ends
    }
    close $pairs_channel
  } else {
    set count $::env(EST_COUNT)
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      if {[$path_end is_unconstrained] || ![$path_end is_check]} {
        continue
      }
      set path [$path_end path]
      set start [get_full_name [[$path start_path] pin]]
      set end [get_full_name [[$path_end vertex] pin]]
      lappend raws [list $start $end [raw_figures $path_end]]
    }
  }
  foreach raw $raws {
    lassign $raw start end figures
    puts $channel [list $start $end {*}[figures $start $figures]]
    incr written
  }
  close $channel
  if {!$written} {
    error "estimate_setup_paths: no setup path found"
  }
  puts "estimate_setup_paths: $written paths written to $paths_file"
  set full [expr {[info exists ::env(EST_FULL)] ? $::env(EST_FULL) : 0}]
  if {$full} {
    set channel [open $paths_file]
    set rows [lrange [split [string trim [read $channel]] "\n"] 0 [expr {$full - 1}]]
    close $channel
    write_full_reports [lmap row $rows { lrange $row 0 1 }] $paths_file.full "the global-route estimate"
  }
  exit 0
}

if {$step ne "extracted"} {
  error "estimate_setup_paths: EST_STEP must be global or extracted"
}
set spef $::env(EST_SPEF)
set out $::env(EST_REPORT)
set full [expr {[info exists ::env(EST_FULL)] ? $::env(EST_FULL) : 0}]
estimate_parasitics -placement
if {$spef ne "none"} {
  read_spef $spef
}

set channel [open $paths_file]
set rows [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $rows]} {
  error "estimate_setup_paths: $paths_file holds no path"
}

set diffs {slack {} launch {} capture {} data {}}
set lines {}
set fulls {}
foreach row $rows {
  if {[llength $row] != 6} {
    error "estimate_setup_paths: unparsed line '$row'"
  }
  lassign $row start end g_slack g_launch g_capture g_data
  set path_ends [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]]
  if {![llength $path_ends]} {
    error "estimate_setup_paths: no path from $start to $end"
  }
  set raw [raw_figures [lindex $path_ends 0]]
  unset path_ends
  lassign [figures $start $raw] x_slack x_launch x_capture x_data
  dict lappend diffs slack [expr {$g_slack - $x_slack}]
  dict lappend diffs launch [expr {$g_launch - $x_launch}]
  dict lappend diffs capture [expr {$g_capture - $x_capture}]
  dict lappend diffs data [expr {$g_data - $x_data}]
  lappend lines [format "  %8.3f %8.3f | %6.3f %6.3f | %6.3f %6.3f | %7.3f %7.3f  %s -> %s" \
    $g_slack $x_slack $g_launch $x_launch $g_capture $x_capture $g_data $x_data $start $end]
  if {[llength $fulls] < $full} {
    lappend fulls [list $start $end]
  }
}

set channel [open $out w]
puts $channel "estimate_setup_paths: global-route estimate ([file tail $paths_file]) against [file tail $spef] on [file tail $db], func, slow corner, [llength $rows] worst setup paths"
puts $channel [format "median global less extracted: slack %.3f, launch latency %.3f, capture latency %.3f, data delay %.3f ns" \
  [median [dict get $diffs slack]] [median [dict get $diffs launch]] [median [dict get $diffs capture]] [median [dict get $diffs data]]]
puts $channel "  slack (global, extracted) | launch latency | capture latency | data delay | path"
foreach line $lines {
  puts $channel $line
}
close $channel
puts [exec head -25 $out]

if {$full} {
  write_full_reports $fulls $out.full [file tail $spef]
}
exit 0
