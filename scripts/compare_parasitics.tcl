# ============================================================================
# compare_parasitics.tcl  Wire estimates against extraction, worst nets
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

set groute_db   $::env(COMPARE_GROUTE_DB)
set routed_spef $::env(COMPARE_SPEF)
set pin_file    $::env(COMPARE_PINS)
set table       $::env(COMPARE_TABLE)
set rc_files    [list platform $platform_dir/setRC.tcl project $project_root/flow/layer_rc.tcl]

read_db $groute_db
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
set_thread_count $thread_count
set ::clock_tree_built 1
read_sdc $project_root/constraints/spey_gw_func.sdc
# The first 50 nets of the listed pins, worst first
set nets {}
set channel [open $pin_file]
while {[gets $channel line] >= 0 && [llength $nets] < 50} {
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
    lappend nets [get_full_name $net]
  }
}
close $channel
if {[llength $nets] == 0} {
  error "compare_parasitics: no listed pin was found in $groute_db"
}

proc net_figures {net} {
  tee -quiet -variable text [list report_net -digits 4 $net]
  if {![regexp {Total capacitance:\s+[0-9.eE+-]+-([0-9.eE+-]+)} $text -> total]} {
    error "compare_parasitics: no total capacitance for $net"
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return [list [expr {$total * 1000.0}] $worst]
}

# Global routes as the flow makes them
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion

set kinds {}
foreach {rc_name rc_file} $rc_files {
  source $rc_file
  estimate_parasitics -placement
  foreach net $nets {
    dict set figures $net placement_$rc_name [net_figures $net]
  }
  estimate_parasitics -global_routing
  foreach net $nets {
    dict set figures $net groute_$rc_name [net_figures $net]
  }
  lappend kinds placement_$rc_name groute_$rc_name
}

# Extraction
read_spef $routed_spef
foreach net $nets {
  dict set figures $net extracted [net_figures $net]
}
lappend kinds extracted

set channel [open $table w]
puts $channel "# Load (fF) and worst slew (ns) at the slow corner, per estimate"
puts $channel "# [join $kinds { }]"
foreach net $nets {
  set loads {}
  set slews {}
  foreach kind $kinds {
    lappend loads [format %.1f [lindex [dict get $figures $net $kind] 0]]
    lappend slews [format %.3f [lindex [dict get $figures $net $kind] 1]]
  }
  puts $channel [format "%-40s  load %s  slew %s" $net [join $loads { }] [join $slews { }]]
}
close $channel
puts [exec cat $table]
