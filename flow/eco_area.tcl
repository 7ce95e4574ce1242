# ============================================================================
# eco_area.tcl  Diodes at the macro pins that lack one, and area recovery
# ============================================================================
#
# The last change to the routed database. AREA_STEP=repair reads AREA_INPUT,
# times it on AREA_PARASITICS (the last ECO round's extraction, placement
# estimates for the nets changed since) and writes AREA_OUTPUT; the Makefile
# then extracts the result, AREA_STEP=electrical repairs its drivers over a
# limit on that extraction, and after a second extraction AREA_STEP=check
# times it in a fresh session.

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

set step   $::env(AREA_STEP)
set output $::env(AREA_OUTPUT)
set prefix $::env(AREA_PARASITICS)

read_db [expr {$step eq "repair" ? $::env(AREA_INPUT) : $output}]
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $eco_threads
# The repair step times setup, at the slow corner; the check every mode at
# every corner, a scene each, as in flow/eco.tcl
set corners [expr {$step eq "repair" ? {slow} : [dict keys $eco_cap_factor]}]
foreach corner $corners {
  foreach lib [dict get $eco_corner_libs $corner] {
    read_liberty $lib
  }
}

set ::clock_tree_built 1
foreach mode $eco_modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $eco_corner_libs $corner]
  }
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$step eq "repair"} {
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
foreach mode $eco_modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  tee -variable sdc_log [list read_sdc -mode $mode $project_root/constraints/spey_gw_$mode.sdc]
  if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
    error "eco_area: the $mode constraints name objects that do not exist"
  }
}

# Placed area, fill left out, against the core, as scripts/check_floorplan.tcl
# counts it
proc placed_utilization {} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}
}

proc worst_slacks {} {
  global eco_modes corners
  set lines {}
  foreach mode $eco_modes {
    foreach corner $corners {
      set scene [sta::find_scene ${mode}_$corner]
      lappend lines [list $mode $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
  }
  return $lines
}

# route_touched fails on any antenna net left after the route. The router
# also rewires nets near the changes, and those that then break the ratio take
# diodes here, as in flow/eco.tcl, and are routed again; any router violation,
# unrouted net or antenna net left after that fails the stage.
proc route_changes {touched prefix} {
  global block channel report_dir antenna_diode antenna_iterations antenna_margin route_end_iteration
  if {[catch {route_touched $touched $prefix} message]} {
    if {$message ne "$prefix: the touched nets did not route clean"} {
      error $message
    }
  }
  set unrouted [llength [lmap net [dict values $touched] { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
  if {$unrouted || [drt::detailed_route_num_drvs]} {
    error "eco_area: $unrouted nets unrouted and [drt::detailed_route_num_drvs] router violations"
  }
  tee -variable antenna_log [list check_antennas -report_file $report_dir/${prefix}_antennas.rpt -report_violating_nets]
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "eco_area: check_antennas printed no count"
  }
  puts $channel [format "%-24s %8d" antenna_nets_routed $antenna_nets]
  if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route \
      -droute_end_iter $route_end_iteration \
      -output_drc $report_dir/${prefix}_drc.rpt \
      -verbose 1
    global_connect
    tee -variable antenna_log [list check_antennas -report_file $report_dir/${prefix}_antennas.rpt -report_violating_nets]
    if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
      error "eco_area: check_antennas printed no count"
    }
    set open_clocks [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" && [net_is_open $net] ? [$net getName] : [continue]} }]
    puts $channel [format "%-24s %8d" antenna_nets_repaired $antenna_nets]
    if {$antenna_nets || [drt::detailed_route_num_drvs] || [llength $open_clocks]} {
      error "eco_area: after the diode repair $antenna_nets antenna nets, [drt::detailed_route_num_drvs] router violations, open clock nets: $open_clocks"
    }
  }
}

# Drivers over a slew, capacitance or fanout limit at any scene; a load pin
# over its slew limit names its net's driver
proc electrical_violators {} {
  global block
  tee -quiet -variable limit_log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set drivers [dict create]
  set kind ""
  foreach line [split $limit_log "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} continue
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_area: the limit report names $pin_name, which the block does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {![$iterm isOutputSignal]} {
      set iterm [lindex [lmap other [[$iterm getNet] getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
    }
    dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] "$kind: $line"]
  }
  return [dict values $drivers]
}

set summary $report_dir/eco_area.rpt

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

# On the result's own extraction, no scene may miss setup or hold
if {$step eq "check"} {
  set channel [open $summary a]
  set misses 0
  foreach line [worst_slacks] {
    lassign $line mode corner setup hold
    puts $channel [format "%-10s %-8s %-6s %10.3f %10.3f" extracted $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
  set violators [electrical_violators]
  foreach violator $violators {
    puts $channel "over a limit: [lindex $violator 1]"
  }
  puts $channel [format "%-24s %8d" drivers_over_a_limit [llength $violators]]
  puts $channel [format "%-24s %8.2f %%" utilization [placed_utilization]]
  close $channel
  puts [exec cat $summary]
  if {$misses || [llength $violators]} {
    error "eco_area: $misses scenes miss setup or hold and [llength $violators] drivers are over a limit on the extraction"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Electrical repair on the routed result's extraction
# ----------------------------------------------------------------------------

# A net that the stage routed again can take a longer way than before (on
# its first full run, the 264 um net to u_egress_b's gate list A_ADDR[2] came
# back at 421 um, and its buffer's slew at the pin read 0.84 ns against 0.60).
# A driver over a slew or capacitance limit at any scene takes the next
# stronger master of its function, and its nets are routed again.
if {$step eq "electrical"} {
  set channel [open $summary a]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set touched [dict create]
  set resized 0
  foreach violator [electrical_violators] {
    lassign $violator inst line
    puts $channel "over a limit: $line"
    if {[string match fanout:* $line]} {
      error "eco_area: [$inst getName] is over the fanout limit after routing"
    }
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![regexp {^(sg13g2_.+)_(\d+)$} $master -> stem drive]} {
      error "eco_area: [$inst getName] ($master) is over a limit and may not be resized here"
    }
    set stronger ""
    foreach other [lsort -integer [lmap cell [get_lib_cells -quiet */${stem}_*] { expr {[regexp "^${stem}_(\\d+)\$" [get_name $cell] -> d] && $d > $drive ? $d : [continue]} }]] {
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern ${stem}_$other]} {
          set banned 1
        }
      }
      if {!$banned} {
        set stronger ${stem}_$other
        break
      }
    }
    if {$stronger eq ""} {
      error "eco_area: no stronger master for [$inst getName] ($master)"
    }
    replace_cell [$inst getName] $stronger
    puts $channel [format "resized %-22s %s to %s" [$inst getName] $master $stronger]
    incr resized
  }
  set changed {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts $channel [format "%-24s %8d" drivers_resized $resized]
  if {[llength $changed]} {
    legalize_only $changed
    route_changes $touched eco_area_electrical
  }
  close $channel
  write_db $output
  exit 0
}

set channel [open $summary w]
foreach line [worst_slacks] {
  puts $channel [format "%-10s %-8s %-6s %10.3f %10.3f" before {*}$line]
}
puts $channel [format "%-24s %8.2f %%" utilization_before [placed_utilization]]
flush $channel

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Diodes at the macro pins
# ----------------------------------------------------------------------------

# flow/diodes.tcl gives every macro input and every gate that a macro output
# drives a diode before routing. The clock stages and the repairs after it
# leave some without one: a macro clock pin takes none there, since the clock
# stages move the loads of clock nets, and a buffer that a repair puts on a
# macro's net parts the pin or the gate from its diode. Each of these takes a
# diode here, after the last clock and repair stage, fixed where it is put:
# its own diode from the driver's side of the buffer where that lies near
# enough, or else a new one, placed after the ties and buffers below have made
# room, a macro pin's outside the halo, straight out from the macro edge
# nearest the pin, a gate's beside it.
set diode_master [$database findMaster $antenna_diode]
set diode_width  [expr {[$diode_master getWidth] / double($dbu)}]
set row_height   [expr {[$diode_master getHeight] / double($dbu)}]
# Distances run between pin centres, as scripts/check_floorplan.tcl measures
# them
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}
proc diode_beside {iterm} {
  global antenna_diode diode_max_distance
  lassign [pin_centre $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $antenna_diode} continue
    lassign [pin_centre $other] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $diode_max_distance} {
      return 1
    }
  }
  return 0
}
proc macro_pin_spot {iterm} {
  global dbu macro_halo diode_width row_height
  set box [[$iterm getInst] getBBox]
  lassign [centre $iterm] x y
  set sides [list \
    bottom [expr {$y - [$box yMin] / double($dbu)}] top [expr {[$box yMax] / double($dbu) - $y}] \
    left [expr {$x - [$box xMin] / double($dbu)}] right [expr {[$box xMax] / double($dbu) - $x}]]
  switch [lindex [lsort -real -stride 2 -index 1 $sides] 0] {
    bottom { list $x [expr {[$box yMin] / double($dbu) - $macro_halo - $row_height}] }
    top    { list $x [expr {[$box yMax] / double($dbu) + $macro_halo}] }
    left   { list [expr {[$box xMin] / double($dbu) - $macro_halo - $diode_width}] $y }
    right  { list [expr {[$box xMax] / double($dbu) + $macro_halo}] $y }
  }
}

set targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      if {![diode_beside $iterm]} {
        lappend targets [list $iterm [expr {[$net getSigType] eq "CLOCK" ? "clock_pin" : "macro_pin"}] {*}[macro_pin_spot $iterm]]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $antenna_diode} continue
        if {![diode_beside $load]} {
          lappend targets [list $load gate {*}[centre $load]]
        }
      }
    }
  }
}
# A repair's buffer leaves a pin's own diode on the driver's side of the net,
# where it guards no macro input. Such a diode of 6_diodes (named
# macro_diode_*) on a net without a macro pin moves to the nearest bare pin
# within diode_max_distance of it; the rest of the bare pins take new diodes.
set orphans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_diode || ![regexp {^macro_diode_\d+$} [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  set on_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_macro 1
    }
  }
  if {!$on_macro} {
    lappend orphans $inst
  }
}
set reconnected 0
set remaining {}
set gained {}
foreach target $targets {
  set iterm [lindex $target 0]
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance $diode_max_distance
  foreach orphan $orphans {
    lassign [pin_centre [$orphan findITerm A]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $best_distance} {
      set best $orphan
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend remaining $target
    continue
  }
  set pin [$best findITerm A]
  touch [$pin getNet]
  $pin disconnect
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch $held
  touch $net
  lappend gained [$net getName]
  set orphans [lsearch -all -inline -not -exact $orphans $best]
  incr reconnected
  puts $channel [format "diode %-22s %-50s %6.1f um, moved from the driver's side" [$best getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $best_distance]
}
set targets $remaining
puts $channel [format "%-24s %8d" diodes_orphaned [expr {[llength $orphans] + $reconnected}]]
puts $channel [format "%-24s %8d" diodes_reconnected $reconnected]
flush $channel

# ----------------------------------------------------------------------------
# Shared ties at the macro pins
# ----------------------------------------------------------------------------

# The global route stage shares ties among single loads (route_procs.tcl,
# share_tie_cells), which leaves out the tie of each macro input: that net
# holds the pin's diode as a second load. Here a tie that drives one macro
# input and its diodes takes over the macro inputs of other such ties within
# area_tie_distance of it, diodes with them, up to the kit's fanout limit
# with the diodes counted, and the others are removed.
set limit [expr {$area_tie_distance * $dbu}]
set ties_removed 0
# A macro input still without a diode takes a new one below, which counts
# towards its tie's fanout here already
set bare_pins [dict create]
foreach target $targets {
  dict set bare_pins [lindex $target 0] 1
}
foreach tie [list $tie_high $tie_low] {
  lassign $tie master_name port_name
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set gates [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] getName] eq $antenna_diode ? [continue] : $iterm} }]
    if {[llength $gates] != 1 || ![[[[lindex $gates 0] getInst] getMaster] isBlock]} continue
    lassign [[lindex $gates 0] getAvgXY] found x y
    if {!$found} continue
    set fanout [expr {[llength $loads] + [llength [lmap iterm $loads { expr {[dict exists $bare_pins $iterm] ? 1 : [continue]} }]]}]
    lappend ties [list $x $y $inst $net $loads $fanout]
  }
  set ties [lsort -integer -index 0 $ties]
  set count [llength $ties]
  set used [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $used $i]} continue
    lset used $i 1
    lassign [lindex $ties $i] x y keeper keeper_net keeper_loads fanout
    lassign [$keeper getLocation] kx ky
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $ties $j] lx ly inst net loads tie_fanout
      if {$lx - $kx > $limit} break
      if {[lindex $used $j] || abs($lx - $kx) + abs($ly - $ky) > $limit || $fanout + $tie_fanout > $tie_share_fanout} continue
      lset used $j 1
      incr fanout $tie_fanout
      foreach load $loads {
        $load disconnect
        $load connect $keeper_net
      }
      dict unset touched [$net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      touch $keeper_net
      incr ties_removed
    }
  }
}
puts $channel [format "%-24s %8d" macro_ties_removed $ties_removed]
puts $channel [format "%-24s %8.2f %%" utilization_after_ties [placed_utilization]]

# ----------------------------------------------------------------------------
# Buffer downsizing
# ----------------------------------------------------------------------------

# Until the placed area reaches area_target_utilization, a signal buffer of
# four or more drives takes the next smaller master, largest saving first,
# where its output's worst setup slack over every scene is at least
# area_slack_floor. Where the smaller master then breaks a slew or
# capacitance limit, or its output's slack falls under area_slack_floor less
# the reach of the timing's own estimates (area_slack_kept), it takes its
# master back.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
proc smaller_buffer {master} {
  if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive < 4} {
    return ""
  }
  return sg13g2_buf_[expr {$drive / 2}]
}
proc master_area {name} {
  global database dbu
  set master [$database findMaster $name]
  expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}
}
proc output_slack {inst} {
  set pin [get_pins -quiet [$inst getName]/X]
  if {$pin eq ""} {
    return -1e30
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED}} continue
  set master [[$inst getMaster] getName]
  set smaller [smaller_buffer $master]
  if {$smaller eq ""} continue
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]])} {
      set skip 1
    }
  }
  if {$skip} continue
  set slack [output_slack $inst]
  if {$slack < $area_slack_floor} continue
  lappend candidates [list $inst $smaller [expr {[master_area $master] - [master_area $smaller]}] $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
set candidates [lsort -real -decreasing -index 2 $candidates]
puts $channel [format "%-24s %8d" downsizing_candidates [llength $candidates]]

set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set diode_area [expr {[$diode_master getWidth] / double($dbu) * [$diode_master getHeight] / double($dbu)}]
set need [expr {([placed_utilization] - $area_target_utilization) * $core_area / 100.0 + [llength $targets] * $diode_area}]
set resized {}
foreach candidate $candidates {
  if {$need <= 0} break
  lassign $candidate inst smaller saving
  lappend resized [list $inst [[$inst getMaster] getName]]
  replace_cell [$inst getName] $smaller
  set need [expr {$need - $saving}]
}
puts $channel [format "%-24s %8d" downsized [llength $resized]]

# Limits and slack after the change, on the same parasitics
tee -quiet -variable limit_log {report_check_types -max_slew -max_capacitance -violators}
set over [dict create]
foreach line [split $limit_log "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+.*\(VIOLATED\)} $line -> inst_name pin_name]} {
    dict set over $inst_name 1
  }
}
set reverted 0
foreach entry $resized {
  lassign $entry inst master
  if {[dict exists $over [$inst getName]] || [output_slack $inst] < $area_slack_floor - $area_slack_kept} {
    replace_cell [$inst getName] $master
    incr reverted
  }
}
puts $channel [format "%-24s %8d" downsizing_reverted $reverted]

# ----------------------------------------------------------------------------
# Placement of the diodes
# ----------------------------------------------------------------------------

set diodes {}
set kinds [dict create clock_pin 0 macro_pin 0 gate 0]
foreach target $targets {
  lassign $target iterm kind x y
  set diode [odb::dbInst_create $block $diode_master macro_diode_eco_[llength $diodes]]
  # Clock nets are held (dont_touch) by the clock stages; the diode's pin is
  # the one change made to them here
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  lappend diodes [list $diode $iterm $x $y]
  lappend gained [$net getName]
  dict incr kinds $kind
  touch [$iterm getNet]
}
dict for {kind count} $kinds {
  puts $channel [format "%-24s %8d" diodes_$kind $count]
}
proc diode_distance {entry} {
  lassign $entry diode iterm
  lassign [pin_centre [$diode findITerm A]] dx dy
  lassign [pin_centre $iterm] px py
  expr {abs($dx - $px) + abs($dy - $py)}
}
if {[llength $diodes]} {
  legalize_only [lmap entry $diodes { lindex $entry 0 }]
}

# A diode that legalization put farther than diode_max_distance takes the
# place of the logic cell nearest its pin, and that cell moves to the nearest
# free place; macros, diodes and cells on a clock net stay. The moved cell's
# nets are routed again.
set far [lmap entry $diodes { expr {[diode_distance $entry] > $diode_max_distance ? $entry : [continue]} }]
puts $channel [format "%-24s %8d" diodes_placed_again [llength $far]]
foreach entry $far {
  lassign $entry diode iterm
  lassign [pin_centre $iterm] px py
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getName] eq $antenna_diode
        || [$inst isDoNotTouch] || [$master getWidth] < [$diode_master getWidth]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$diode_master getWidth] / 2.0) / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$distance >= $best_distance} continue
    set on_clock 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_area: no logic cell near [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to make room"
  }
  $diode setOrient [$best getOrient]
  $diode setLocation {*}[$best getLocation]
  $diode setPlacementStatus FIRM
  legalize_only [list $best]
  foreach other [$best getITerms] {
    touch [$other getNet]
  }
  puts $channel [format "room for %-22s %s moved" [$diode getName] [$best getName]]
}
set worst 0.0
foreach entry $diodes {
  lassign $entry diode iterm
  $diode setPlacementStatus FIRM
  set distance [diode_distance $entry]
  set worst [expr {max($worst, $distance)}]
  puts $channel [format "diode %-22s %-50s %6.1f um" [$diode getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $distance]
}
if {$worst > $diode_max_distance} {
  error "eco_area: a diode lies [format %.1f $worst] um from its pin, over $diode_max_distance um"
}
# A diode counts as a load, so a net that the diodes take over the kit's
# fanout limit is split: the loads on one side of the net's median x go to a
# second driver, a copy of a driving buffer fed from the buffer's input net, a
# second tie of a tie, or else a buffer that the net feeds. A pin that the
# split parts from its diodes takes a new one beside it.
proc net_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
set split 0
foreach name [lsort -unique $gained] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $driver] != 1} {
    error "eco_area: [$net getName] has [llength $loads] loads with its diodes and [llength $driver] drivers"
  }
  set driver_inst [[lindex $driver 0] getInst]
  set driver_master [[$driver_inst getMaster] getName]
  set sorted [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [pin_centre $iterm] 0] }]]
  set moved [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $item 0 }]
  if {[regexp {^sg13g2_buf_\d+$} $driver_master]} {
    # A copy of the buffer, fed from the buffer's own input net
    set copy_master [$driver_inst getMaster]
    set feed [[$driver_inst findITerm A] getNet]
    set copy_output X
    set room [expr {$fanout_limit - [llength [net_loads $feed]]}]
  } elseif {$driver_master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    # A second tie of the same kind
    set copy_master [$driver_inst getMaster]
    set feed ""
    set copy_output [[lindex $driver 0] getMTerm]
    set copy_output [$copy_output getName]
    set room 1
  } else {
    # A buffer that the net itself feeds
    set copy_master [$database findMaster $enable_buffer]
    set feed $net
    set copy_output X
    set room [expr {$fanout_limit - ([llength $loads] - [llength $moved])}]
  }
  if {$room < 1} {
    error "eco_area: [$net getName] has [llength $loads] loads with its diodes, and no room for a second driver"
  }
  set copy [odb::dbInst_create $block $copy_master [$driver_inst getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  if {$feed ne ""} {
    [$copy findITerm A] connect $feed
  }
  [$copy findITerm $copy_output] connect $copy_net
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $moved {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($sum_x / [llength $moved] * $dbu)}] [expr {round($sum_y / [llength $moved] * $dbu)}]
  $copy setPlacementStatus PLACED
  legalize_only [list $copy]
  touch $net
  touch $copy_net
  incr split
  set fed_by_macro 0
  if {$feed ne ""} {
    touch $feed
    set fed_by_macro [llength [lmap iterm [$feed getITerms] { expr {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]]
  }
  if {$fed_by_macro && ![diode_beside [$copy findITerm A]]} {
    set diode [odb::dbInst_create $block $diode_master macro_diode_eco_[llength $diodes]]
    [$diode findITerm A] connect $feed
    $diode setLocation {*}[$copy getLocation]
    $diode setPlacementStatus PLACED
    legalize_only [list $diode]
    $diode setPlacementStatus FIRM
    lassign [centre [$copy findITerm A]] x y
    lappend diodes [list $diode [$copy findITerm A] $x $y]
  }
  foreach side [list $net $copy_net] {
    foreach iterm [net_loads $side] {
      if {[[[$iterm getInst] getMaster] isBlock] && ![diode_beside $iterm]} {
        set diode [odb::dbInst_create $block $diode_master macro_diode_eco_[llength $diodes]]
        [$diode findITerm A] connect $side
        lassign [macro_pin_spot $iterm] x y
        $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $diode setPlacementStatus PLACED
        legalize_only [list $diode]
        $diode setPlacementStatus FIRM
        lappend diodes [list $diode $iterm $x $y]
      }
    }
    if {[llength [net_loads $side]] > $fanout_limit} {
      error "eco_area: [$side getName] still has [llength [net_loads $side]] loads after the split"
    }
  }
  puts $channel [format "split %-22s %d loads, %d to %s" [$net getName] [llength $loads] [llength $moved] [$copy getName]]
}
puts $channel [format "%-24s %8d" nets_split_for_fanout $split]

set bare [llength [lmap entry $diodes { expr {[diode_beside [lindex $entry 1]] ? [continue] : 1} }]]
if {$bare} {
  error "eco_area: $bare pins still without a diode within $diode_max_distance um"
}

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
check_placement -verbose
puts $channel [format "%-24s %8d" cells_changed $changed]
puts $channel [format "%-24s %8d" nets_routed_again [dict size $touched]]
route_changes $touched eco_area

close $channel
puts [exec cat $summary]

write_db $output
