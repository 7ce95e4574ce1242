# ============================================================================
# eco.tcl  Timing ECO on the routed, extracted database
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_procs.tcl]

set step   $::env(ECO_STEP)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set prefix $::env(ECO_PARASITICS)

# The second and third rounds each work on the previous round's routed and
# extracted result, with the second round's hold margin and reports of their
# own
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set hold_margin $eco_hold_margin
if {$round in {2 3}} {
  set hold_margin $eco_second_hold_margin
  set report_dir $report_dir/[dict get {2 eco_second 3 eco_third} $round]
  file mkdir $report_dir
}

read_db [expr {$step eq "repair" ? $input : $output}]
set block [ord::get_db_block]
set_thread_count $eco_threads
set corners [dict keys $eco_cap_factor]
foreach lib [concat {*}[dict values $eco_corner_libs]] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Every mode is timed at every corner in this one session, a scene each
set ::clock_tree_built 1
foreach mode $eco_modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $eco_corner_libs $corner]
  }
}

# Nets that the repair changes are timed on placement estimates until they
# are routed again. Estimating sets every net, so the extracted parasitics
# are read after it, into each scene.
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$step eq "repair"} {
  # The flow's signal estimate carries the slow corner's capacitance, which
  # overstates a changed net's wire delay at the other corners, and the
  # corner's own values are set for each scene (config.tcl, eco_wire_rc)
  foreach mode $eco_modes {
    foreach corner $corners {
      set_wire_rc -signal -corner ${mode}_$corner \
        -resistance [dict get $eco_wire_rc resistance] \
        -capacitance [expr {[dict get $eco_wire_rc capacitance] * [dict get $eco_cap_factor $corner] / [dict get $eco_cap_factor slow]}]
    }
  }
  estimate_parasitics -placement
}
foreach mode $eco_modes {
  foreach corner $corners {
    read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
  }
}

# Queries in the constraints follow the command scene, which is set to the
# mode's own (set_scene calls a command that this build lacks). The
# port-budget helper that the constraints source keeps one record of the
# ports that it referenced, which is cleared before each mode, since each
# mode has constraints of its own.
foreach mode $eco_modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  tee -variable sdc_log [list read_sdc -mode $mode $project_root/constraints/spey_gw_$mode.sdc]
  if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
    error "eco: the $mode constraints name objects that do not exist"
  }
}

proc slack_lines {channel label} {
  global eco_modes corners
  foreach mode $eco_modes {
    foreach corner $corners {
      set scene [sta::find_scene ${mode}_$corner]
      puts $channel [format "%-10s %-8s %-6s %10.3f %10.3f" $label $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
  }
  flush $channel
}

set summary $report_dir/eco_summary.rpt
set clock_record $report_dir/eco_clock_cells.txt

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

if {$step eq "check"} {
  set failures {}
  set clock_nets [dict create]

  # Clock cells
  set channel [open $clock_record]
  while {[gets $channel line] >= 0} {
    lassign $line kind name master x y orient
    if {$kind eq "cell"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend failures "clock cell $name is gone"
      } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
        lappend failures "clock cell $name moved or changed"
      }
    } else {
      set net [$block findNet $name]
      set pins [lrange $line 2 end]
      if {$net eq "NULL"} {
        lappend failures "clock net $name is gone"
      } elseif {[$net getWire] eq "NULL"} {
        lappend failures "clock net $name has no wires"
      } elseif {[lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]] ne $pins} {
        lappend failures "clock net $name has other pins"
      } else {
        dict set clock_nets $name 1
      }
    }
  }
  close $channel

  # Extraction leaves an open net partly annotated
  tee -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    error "eco: report_parasitic_annotation printed no count"
  }
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> pin]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} {
      lappend failures "clock net [get_full_name $net] is not fully annotated"
    }
  }

  set channel [open $summary a]
  slack_lines $channel after
  puts $channel [format "%-24s %8d" clock_failures [llength $failures]]
  close $channel
  puts [exec cat $summary]
  foreach failure $failures {
    puts "eco: FAIL $failure"
  }
  if {[llength $failures]} {
    error "eco: [llength $failures] clock nets or cells changed"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every clock net of any mode, and every cell on one, is held as it is.
# Registers, clock gates and macros are held by their masters rather than by
# dont_touch, because the resizer stops where a buffer would go before a
# dont_touch load pin (RSZ-3006, and RSZ-3009 at a clock gate's enable).
set summary_channel [open $summary w]
puts $summary_channel [format "%-10s %-8s %-6s %10s %10s" stage mode corner setup_ns hold_ns]
slack_lines $summary_channel before

set clock_nets [dict create]
foreach mode $eco_modes {
  set_mode $mode
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] $net
  }
}

set clock_cells [dict create]
set channel [open $clock_record w]
foreach {name net} $clock_nets {
  $net setDoNotTouch 1
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] $inst
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  puts $channel [list net $name {*}[lsort $pins]]
}
foreach {name inst} $clock_cells {
  set master [[$inst getMaster] getName]
  set sequential 0
  foreach pattern $eco_sequential_masters {
    if {[string match $pattern $master]} {
      set sequential 1
    }
  }
  if {!$sequential} {
    $inst setDoNotTouch 1
  }
  puts $channel [list cell $name $master {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
puts "eco: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells held"

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

set clock_shapes [dict create]
foreach {name net} $clock_nets {
  dict set clock_shapes $name [wire_shapes $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# repair_design leaves some slew violations where a weak gate drives one
# load over a long wire (closing run E: a nand4_1 over 170 um, at 2.54 ns
# against 2.51, in a kit with no stronger nand4). Each such driver gets a
# buffer at its output, so that it drives only the buffer's input.
proc buffer_slew_drivers {} {
  global block
  tee -quiet -variable slew_log {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $slew_log "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: slew report names $inst_name, which the block does not hold"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm isOutputSignal]} {
      dict set drivers $inst_name $iterm
    } else {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] $other
        }
      }
    }
  }
  set count 0
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$iterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew_$count
    incr count
  }
  puts "eco: $count slew drivers buffered"
}

# On a path within the setup margin, a logic gate with a slow output edge
# (config.tcl, eco_path_slew) gets a buffer at its output, at its own
# location, so that it drives only the buffer's input and the buffer drives
# the wire. The paths are read from report_checks at every scene, the worst
# path to each of the eco_path_count worst endpoints.
proc buffer_path_drivers {} {
  global block eco_setup_margin eco_path_slew eco_path_buffer eco_path_count eco_sequential_masters
  tee -quiet -variable path_log [list report_checks -path_delay max -group_path_count $eco_path_count \
    -slack_max $eco_setup_margin -fields {slew} -digits 3]
  set drivers [dict create]
  set endpoints 0
  foreach line [split $path_log "\n"] {
    if {[regexp {^Endpoint: } $line]} {
      incr endpoints
      continue
    }
    if {![regexp {^\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line -> slew inst_name pin_name master]} continue
    if {$slew <= $eco_path_slew} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: path report names $inst_name, which the block does not hold"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set skip [string match sg13g2_buf_* $master]
    foreach pattern $eco_sequential_masters {
      if {[string match $pattern $master]} {
        set skip 1
      }
    }
    if {!$skip} {
      dict set drivers $inst_name [list $iterm $slew]
    }
  }
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name entry} $drivers {
    lassign $entry iterm slew
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $eco_path_buffer -net [get_nets [[$iterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_path_$count
    puts [format "eco: %s (%s) at %.3f ns of slew buffered by eco_path_%d" $name [[$inst getMaster] getName] $slew $count]
    incr count
  }
  puts "eco: $endpoints endpoints within the setup margin, $count path drivers buffered"
}

# Location, master and the net on each pin. Setup repair may swap the nets
# of two commutative inputs, which moves neither cell nor master, so their
# wires must go too.
proc instance_state {inst} {
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]} }]
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

global_route -start_incremental
set_dont_use [concat $dont_use_cells $eco_sequential_masters]

# Electrical limits and setup at the slow corner, then hold at every corner
# keeping the setup margin, in every mode at once
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
if {$round == 2} {
  buffer_slew_drivers
}
if {$round == 3} {
  buffer_path_drivers
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_tns_percent -max_iterations $eco_setup_iterations
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
slack_lines $summary_channel estimate

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# Wires go only on nets whose pins changed or moved; clock nets keep theirs
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  set nets {}
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
  } else {
    foreach old [lindex [dict get $before $name] 2] new [lindex $state 2] {
      if {$old eq $new} continue
      foreach net_name [list $old $new] {
        if {$net_name ne "-" && [set net [$block findNet $net_name]] ne "NULL"} {
          lappend nets $net
        }
      }
    }
  }
  foreach net $nets {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_nets [$net getName]]} {
      error "eco: [$inst getName] changed on clock net [$net getName]"
    }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] cells new or resized, [dict size $touched] nets routed again"

# The detailed router takes what overflow the incremental global route leaves,
# and the round fails below on any router violation
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1

global_connect
tee -variable antenna_log {check_antennas -report_file $report_dir/eco_antennas.rpt -report_violating_nets}
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  error "eco: check_antennas printed no count"
}

# A clock net may not take a diode, since that changes its pins. Clock nets
# that the router rewired into an antenna violation lose their wires and are
# routed again on their own, for a few rounds at most, before the diodes go
# on the signal nets. With a hold margin of 0.15 ns a rewired leaf clock net
# broke the ratio and stopped the diode repair (ODB-0373, runs/eco.rst).
proc antenna_clock_nets {names} {
  global block
  set violating {}
  foreach name $names {
    tee -quiet -variable net_log [list check_antennas -net $name]
    if {![regexp {Found (\d+) net violations} $net_log -> count]} {
      error "eco: check_antennas printed no count for $name"
    }
    if {$count > 0} {
      lappend violating [$block findNet $name]
    }
  }
  return $violating
}

proc rewired_clock_nets {} {
  global clock_nets clock_shapes
  set rewired {}
  foreach {name net} $clock_nets {
    if {[wire_shapes $net] ne [dict get $clock_shapes $name]} {
      lappend rewired $name
    }
  }
  return $rewired
}

set clock_antenna_rounds 0
if {$antenna_nets > 0} {
  while {1} {
    set violating [antenna_clock_nets [rewired_clock_nets]]
    puts "eco: [llength $violating] rewired clock nets break the antenna rule after $clock_antenna_rounds rounds"
    if {![llength $violating]} break
    if {$clock_antenna_rounds == $eco_reroute_rounds} {
      error "eco: clock nets still break the antenna rule after $clock_antenna_rounds rounds: [lmap net $violating { $net getName }]"
    }
    incr clock_antenna_rounds
    route_alone $violating eco
  }
  tee -variable antenna_log {check_antennas -report_file $report_dir/eco_antennas.rpt -report_violating_nets}
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "eco: check_antennas printed no count"
  }
}

# Diodes go only on signal nets, and the touched nets are routed again
if {$antenna_nets > 0} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
  tee -variable antenna_log {check_antennas -report_file $report_dir/eco_antennas.rpt -report_violating_nets}
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "eco: check_antennas printed no count"
  }
}

# ----------------------------------------------------------------------------
# Open clock nets
# ----------------------------------------------------------------------------

# The router rips up and reroutes clock wires near the changed cells too,
# dont_touch and the trunk's non-default rule notwithstanding. It left both
# core trunk nets open on the first full sign-off's database and one of them
# on closing run 0's. Every clock net that is open now loses its wires and is
# routed again on its own, for a few rounds at most.
set rewired [rewired_clock_nets]
puts "eco: the router rewired [llength $rewired] clock nets"

set reroute_rounds 0
while {1} {
  set open_nets {}
  foreach {name net} $clock_nets {
    if {[net_is_open $net]} {
      lappend open_nets $net
    }
  }
  set open_names [lmap net $open_nets { $net getName }]
  puts "eco: [llength $open_nets] clock nets open after $reroute_rounds reroute rounds: $open_names"
  if {![llength $open_nets]} break
  if {$reroute_rounds == $eco_reroute_rounds} {
    error "eco: clock nets still open after $reroute_rounds reroute rounds: $open_names"
  }
  incr reroute_rounds
  route_alone $open_nets eco
}

if {$reroute_rounds > 0 || $clock_antenna_rounds > 0} {
  tee -variable antenna_log {check_antennas -report_file $report_dir/eco_antennas.rpt -report_violating_nets}
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "eco: check_antennas printed no count"
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net [dict values $clock_nets] {
  $net setDoNotTouch 0
}
foreach inst [dict values $clock_cells] {
  $inst setDoNotTouch 0
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

puts $summary_channel [format "%-24s %8d" cells_new_or_resized [dict size $changed]]
puts $summary_channel [format "%-24s %8d" nets_routed_again [dict size $touched]]
puts $summary_channel [format "%-24s %8d" router_violations [drt::detailed_route_num_drvs]]
puts $summary_channel [format "%-24s %8d" antenna_nets $antenna_nets]
puts $summary_channel [format "%-24s %8d" clock_nets_rewired [llength $rewired]]
puts $summary_channel [format "%-24s %8d" clock_reroute_rounds $reroute_rounds]
puts $summary_channel [format "%-24s %8d" clock_antenna_rounds $clock_antenna_rounds]
puts $summary_channel [format "%-24s %8d" unrouted_nets $unrouted]
close $summary_channel
puts [exec cat $summary]

write_db $output
if {$unrouted || [drt::detailed_route_num_drvs]} {
  error "eco: $unrouted nets unrouted, [drt::detailed_route_num_drvs] router violations"
}
