# ============================================================================
# eco1.tcl  IRQ_STATUS clear patch on the release 1.0 database
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow wire_procs.tcl]

set step       $::env(ECO1_STEP)
set input      $::env(ECO1_INPUT)
set output     $::env(ECO1_OUTPUT)
set eco_report $::env(ECO1_REPORT)
file mkdir $eco_report

read_db $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $eco_threads

# ----------------------------------------------------------------------------
# Timing scenes
# ----------------------------------------------------------------------------

set corners [dict keys $eco_cap_factor]
foreach lib [concat {*}[dict values $eco_corner_libs]] {
  read_liberty $lib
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

foreach mode $eco_modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  tee -variable sdc_log [list read_sdc -mode $mode $project_root/constraints/spey_gw_$mode.sdc]
  if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
    error "eco1: the $mode constraints name objects that do not exist"
  }
}

proc read_parasitics {prefix} {
  global eco_modes corners
  foreach mode $eco_modes {
    foreach corner $corners {
      read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
    }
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

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set clock_nets [dict create]
foreach mode $eco_modes {
  set_mode $mode
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] $net
  }
}

proc clock_state {} {
  global clock_nets
  set state [dict create]
  dict for {name net} $clock_nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set state $name [list [lsort $pins] [wire_shapes $net]]
  }
  return $state
}

# Clock nets and the cells on them are held, and every later step compares
# them with the record that the patch step wrote from the release database
set clock_record $eco_report/clock_network.txt
if {$step eq "patch"} {
  set channel [open $clock_record w]
  dict for {name state} [clock_state] {
    puts $channel [list $name {*}$state]
  }
  close $channel
}
set held_clock [dict create]
set channel [open $clock_record]
while {[gets $channel line] >= 0} {
  dict set held_clock [lindex $line 0] [lrange $line 1 end]
}
close $channel

proc clock_changes {} {
  global held_clock
  set now [clock_state]
  set changed {}
  dict for {name state} $held_clock {
    if {![dict exists $now $name] || [dict get $now $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

dict for {name net} $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_*df* [$master getName]] && ![$master isBlock]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Placement and routing of changed cells
# ----------------------------------------------------------------------------

proc instance_state {inst} {
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]} }]
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

proc design_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set state [$inst getName] [instance_state $inst]
  }
  return $state
}

# New and resized cells are legalized with every other cell locked, so that
# no cell of the release database moves
proc place_changed {before} {
  global block
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Nets whose pins changed or moved lose their wires and are routed again
proc touched_nets {before} {
  global block clock_nets
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name  [$inst getName]
    set state [instance_state $inst]
    set names {}
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
      set names [lindex $state 2]
    } else {
      foreach old [lindex [dict get $before $name] 2] new [lindex $state 2] {
        if {$old ne $new} {
          lappend names $old $new
        }
      }
    }
    foreach net_name $names {
      if {$net_name eq "-"} continue
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $clock_nets $net_name]} {
        error "eco1: $name changed on clock net $net_name"
      }
      dict set touched $net_name $net
    }
  }
  return $touched
}

# The detailed router redraws the pin access of a few untouched nets in every
# run, the core clock trunk among them (three clock nets and two signal nets
# in each trial of this patch, three clock nets in the second and third timing
# ECO rounds of the release). Every clock net keeps a detached copy of its
# wire, which goes back in place of whatever the router drew. Signal nets
# that the router moved stay as routed, since putting one back shorted it to
# a rerouted patch net in the second trial.
proc wire_signature {wire} {
  set signature {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return $signature
}

proc hold_wires {} {
  global block clock_nets
  set held [dict create]
  foreach net [dict values $clock_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set temp [odb::dbNet_create $block eco1_held_wire]
    set copy [odb::dbWire_create $temp]
    $copy append $wire
    $copy detach
    odb::dbNet_destroy $temp
    dict set held [$net getName] [list $copy [wire_signature $wire]]
  }
  return $held
}

proc restore_wires {held} {
  global block
  set restored {}
  dict for {name entry} $held {
    lassign $entry copy signature
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_signature $wire] eq $signature} {
      # A wire without a net can only be destroyed with a net
      set temp [odb::dbNet_create $block eco1_held_wire]
      $copy attach $temp
      odb::dbNet_destroy $temp
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
    lappend restored $name
  }
  return $restored
}

# The checker takes its box in database units, and an empty box checks nothing
proc drc_count {report} {
  global block
  set die [$block getDieArea]
  drt::check_drc -output_file $report -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {![file exists $report]} {
    error "eco1: the routing check wrote no report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc route_touched {touched prefix summary} {
  global eco_report route_end_iteration antenna_diode antenna_iterations antenna_margin
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held [hold_wires]
  global_route -end_incremental -congestion_report_file $eco_report/${prefix}_congestion.rpt
  detailed_route -droute_end_iter $route_end_iteration -output_drc $eco_report/${prefix}_drc.rpt -verbose 1

  global_connect
  tee -variable antenna_log [list check_antennas -report_file $eco_report/${prefix}_antennas.rpt -report_violating_nets]
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "eco1: check_antennas printed no count"
  }
  if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -droute_end_iter $route_end_iteration -output_drc $eco_report/${prefix}_drc.rpt -verbose 1
    tee -variable antenna_log [list check_antennas -report_file $eco_report/${prefix}_antennas.rpt -report_violating_nets]
    regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  }

  set restored [restore_wires $held]
  puts $summary [format "%-24s %8d" antenna_nets $antenna_nets]
  puts $summary [format "%-24s %8d" clock_wires_restored [llength $restored]]
  puts $summary "clock wires restored: [lsort $restored]"
  set violations [drc_count $eco_report/${prefix}_check_drc.rpt]
  puts $summary [format "%-24s %8d" drc_after_restore $violations]
  flush $summary
  if {$violations} {
    error "eco1: $violations routing violations after the untouched wires went back"
  }
}

proc finish_database {summary} {
  global block filler_cells output
  filler_placement $filler_cells
  check_placement -verbose
  global_connect

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set changed [clock_changes]
  puts $summary [format "%-24s %8d" unrouted_nets $unrouted]
  puts $summary [format "%-24s %8d" clock_nets_changed [llength $changed]]
  foreach name $changed {
    puts $summary "clock net changed: $name"
  }
  close $summary
  write_db $output
  if {$unrouted || [llength $changed]} {
    error "eco1: $unrouted nets unrouted, [llength $changed] clock nets changed"
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# RTL names of the registers that the patch reads and writes
proc find_registers {names} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach name $names {
      if {[string first "${name}\$_" $plain] == 0} {
        dict lappend found $name $inst
      }
    }
  }
  foreach name $names {
    if {![dict exists $found $name] || [llength [dict get $found $name]] != 1} {
      error "eco1: register $name is not one cell in the database"
    }
  }
  return [dict map {name insts} $found { lindex $insts 0 }]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# A signal is taken from the copy (the net itself or one behind a chain of
# buffers) whose nearest pin lies closest to the new gate
proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      lassign [[$iterm getInst] getLocation] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

proc add_gate {master_name name inputs output x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [lindex $output 0]] connect [lindex $output 1]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco1: $name ($master_name) added"
  return $inst
}

if {$step eq "patch"} {
  set summary [open $eco_report/patch_summary.rpt w]
  set before  [design_state]
  global_route -start_incremental

  set status_bit   {u_regs.irq_status[0] u_regs.irq_status[1]}
  set link_seen    u_regs.link_up_seen
  set frame_lost   {u_conv.frame_lost u_lane_txq.u_core.frame_lost u_egress_a.u_store.frame_lost u_egress_b.u_store.frame_lost}
  set registers    [find_registers [concat $status_bit $link_seen $frame_lost]]

  # Next state of bit 0: the old next state or a link change. link_up_seen
  # takes link_up each cycle, so its D pin carries link_up.
  set flop [dict get $registers [lindex $status_bit 0]]
  lassign [$flop getLocation] x y
  set old_next  [pin_net $flop D]
  set link_up   [nearest_copy [pin_net [dict get $registers $link_seen] D] $x $y]
  set link_seen_copy [nearest_copy [pin_net [dict get $registers $link_seen] Q] $x $y]
  set change    [odb::dbNet_create $block eco1_link_change]
  set next      [odb::dbNet_create $block eco1_irq_status_next_0]
  add_gate sg13g2_xor2_1 eco1_link_change_xor [list A $link_up B $link_seen_copy] [list X $change] $x $y
  [$flop findITerm D] disconnect
  add_gate sg13g2_or2_1 eco1_irq_status_or_0 [list A $old_next B $change] [list X $next] $x $y
  [$flop findITerm D] connect $next
  puts "eco1: bit 0 from [$old_next getName], [$link_up getName] and [$link_seen_copy getName]"

  # Next state of bit 1: the old next state or any unit's lost frame
  set flop [dict get $registers [lindex $status_bit 1]]
  lassign [$flop getLocation] x y
  set old_next [pin_net $flop D]
  set lost     [odb::dbNet_create $block eco1_frame_lost]
  set next     [odb::dbNet_create $block eco1_irq_status_next_1]
  set inputs   {}
  foreach pin {A B C D} name $frame_lost {
    lappend inputs $pin [nearest_copy [pin_net [dict get $registers $name] Q] $x $y]
  }
  add_gate sg13g2_or4_1 eco1_frame_lost_or $inputs [list X $lost] $x $y
  [$flop findITerm D] disconnect
  add_gate sg13g2_or2_1 eco1_irq_status_or_1 [list A $old_next B $lost] [list X $next] $x $y
  [$flop findITerm D] connect $next
  puts "eco1: bit 1 from [$old_next getName] and [lmap {pin net} $inputs { $net getName }]"

  global_connect
  remove_fillers
  set changed [place_changed $before]
  set touched [touched_nets $before]
  puts $summary [format "%-24s %8d" cells_added $changed]
  puts $summary [format "%-24s %8d" nets_routed_again [dict size $touched]]
  puts $summary "nets routed again: [lsort [dict keys $touched]]"
  route_touched $touched patch $summary
  finish_database $summary
  puts [exec cat $eco_report/patch_summary.rpt]
  exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only endpoints that miss on the extracted patch are repaired, with the
# margins of the release's last rounds. Every net but those of the patch is
# held, so that the repair cannot reach into paths that the release signed off.
if {$step eq "repair"} {
  set summary [open $eco_report/repair_summary.rpt w]
  puts $summary [format "%-10s %-8s %-6s %10s %10s" stage mode corner setup_ns hold_ns]
  read_parasitics $::env(ECO1_PARASITICS)
  slack_lines $summary before

  set before [design_state]
  set patch_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set patch_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
  puts "eco1: [dict size $patch_nets] patch nets open to repair"

  remove_fillers
  global_route -start_incremental
  set_dont_use [concat $dont_use_cells $eco_sequential_masters]
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_second_hold_margin -setup_margin $eco_setup_margin
  slack_lines $summary estimate

  set changed [place_changed $before]
  set touched [touched_nets $before]
  puts $summary [format "%-24s %8d" cells_new_or_resized $changed]
  puts $summary [format "%-24s %8d" nets_routed_again [dict size $touched]]
  if {[dict size $touched]} {
    route_touched $touched repair $summary
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  finish_database $summary
  puts [exec cat $eco_report/repair_summary.rpt]
  exit 0
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {$step eq "check"} {
  read_parasitics $::env(ECO1_PARASITICS)
  set summary [open $eco_report/check_summary.rpt w]
  puts $summary [format "%-10s %-8s %-6s %10s %10s" stage mode corner setup_ns hold_ns]
  slack_lines $summary after

  # Worst path through each patched next-state net, every mode and corner
  foreach mode $eco_modes {
    foreach corner $corners {
      foreach delay {max min} {
        tee -quiet -variable path_log [list report_checks -through [get_nets {eco1_irq_status_next_0 eco1_irq_status_next_1}] \
          -scenes ${mode}_$corner -path_delay $delay -format end -digits 3 -group_path_count 2]
        set paths 0
        foreach line [split $path_log \n] {
          if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} {
            puts $summary [format "patch      %-8s %-6s %-4s %10.3f %s" $mode $corner $delay $slack $endpoint]
            incr paths
          }
        }
        if {!$paths} {
          puts $summary [format "patch      %-8s %-6s %-4s %10s" $mode $corner $delay "no path"]
        }
      }
    }
  }
  set changed [clock_changes]
  puts $summary [format "%-24s %8d" clock_nets_changed [llength $changed]]
  close $summary
  puts [exec cat $eco_report/check_summary.rpt]
  if {[llength $changed]} {
    error "eco1: clock nets changed: $changed"
  }

  set final_dir [file dirname $output]
  file mkdir $final_dir
  write_db $output
  write_def $final_dir/$design_name.def
  write_verilog $final_dir/$design_name.v
  exit 0
}

error "eco1: unknown step $step"
