# ============================================================================
# wire_procs.tcl  Wire shapes, open nets and routing alone
# ============================================================================

# Shapes of a net's wire, each {layer xmin ymin xmax ymax}, with the top
# layer as a sixth element on a via
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box [[$via getTopLayer] getName]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

# A net is open when its pins do not all touch one connected set of shapes,
# which is what extraction reports as a partly annotated driver
proc net_is_open {net} {
  set nodes {}
  foreach shape [wire_shapes $net] {
    lappend nodes [list wire {*}[lrange $shape 0 4]]
    if {[llength $shape] == 6} {
      lappend nodes [list via [lindex $shape 5] {*}[lrange $shape 1 4]]
    }
  }
  set pin_count 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend nodes [list pin$pin_count [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr pin_count
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [list pin$pin_count [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr pin_count
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set last_kind ""
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $nodes $i] kind layer x0 y0 x1 y1
    # The two layers of a via, and the shapes of one pin, are joined
    if {$kind eq "via" || ($kind eq $last_kind && [string match pin* $kind])} {
      set a [find_root parent [expr {$i - 1}]]
      set parent($a) [find_root parent $i]
    }
    set last_kind $kind
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $nodes $j] - other u0 v0 u1 v1
      if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        set a [find_root parent $i]
        set parent($a) [find_root parent $j]
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    if {[string match pin* [lindex $nodes $i 0]]} {
      dict set roots [find_root parent $i] 1
    }
  }
  return [expr {$pin_count > 1 && [dict size $roots] > 1}]
}

proc find_root {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} {
    set i $parent($i)
  }
  return $i
}

# The nets lose their wires and are routed again, with no other net
proc route_alone {nets prefix} {
  global report_dir route_end_iteration
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${prefix}_clock.rpt
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/${prefix}_drc.rpt \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Incremental changes
# ----------------------------------------------------------------------------

# Legalization that moves only the given cells
proc legalize_only {insts} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Routes the touched nets again after global_route -start_incremental. The
# incremental route can leave a clock trunk net open (closing run E:
# clock_trunk_net_1 and net33328), and a clock net may not take a diode, so an
# open clock net or a touched clock net that breaks the antenna rule is routed
# again alone, for a few rounds at most. Fails unless every touched net is
# routed without violations or antenna nets.
proc route_touched {touched prefix} {
  global block report_dir route_end_iteration eco_reroute_rounds
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$prefix.rpt
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/${prefix}_drc.rpt \
    -verbose 1
  global_connect

  set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
  set touched_clocks [lmap net [dict values $touched] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
  for {set round 0} {1} {incr round} {
    set open_nets [lmap net $clock_nets { expr {[net_is_open $net] ? $net : [continue]} }]
    set antenna_clocks {}
    foreach net $touched_clocks {
      tee -quiet -variable net_log [list check_antennas -net [$net getName]]
      if {![regexp {Found (\d+) net violations} $net_log -> count]} {
        error "$prefix: check_antennas printed no count for [$net getName]"
      }
      if {$count > 0 && $net ni $open_nets} {
        lappend antenna_clocks $net
      }
    }
    puts "$prefix: [llength $open_nets] clock nets open and [llength $antenna_clocks] touched clock nets over the antenna ratio after $round reroute rounds: [lmap net [concat $open_nets $antenna_clocks] { $net getName }]"
    if {![llength $open_nets] && ![llength $antenna_clocks]} break
    if {$round == $eco_reroute_rounds} {
      error "$prefix: clock nets still open or over the antenna ratio after $round rounds"
    }
    route_alone [concat $open_nets $antenna_clocks] $prefix
    global_connect
  }

  tee -variable antenna_log [list check_antennas -report_file $report_dir/${prefix}_antennas.rpt -report_violating_nets]
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "$prefix: check_antennas printed no count"
  }
  set unrouted [llength [lmap net [dict values $touched] { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]]
  puts [format "%s: %d nets routed again, %d unrouted, %d router violations, %d antenna nets" \
    $prefix [dict size $touched] $unrouted [drt::detailed_route_num_drvs] $antenna_nets]
  if {$unrouted || [drt::detailed_route_num_drvs] || $antenna_nets} {
    error "$prefix: the touched nets did not route clean"
  }
}
