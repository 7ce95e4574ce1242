# ============================================================================
# clock_procs.tcl  Clock buffer chains and branch balance
# ============================================================================

# Buffers in series behind the driver of a net, one at each point (um). The
# given loads, by default all of them, move to the last buffer's output,
# which is returned.
proc insert_chain {net master points prefix {loads ""}} {
  global block database dbu
  if {$loads eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block [$database findMaster $master] ${prefix}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Centre of the instance, or of the pin on a macro
proc centre {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# Points at equal steps along an L-shaped path, first along x, then y; the
# start point is left out unless asked for
proc path_points {start_x start_y end_x end_y spacing {with_start 1}} {
  set east   [expr {abs($end_x - $start_x)}]
  set length [expr {$east + abs($end_y - $start_y)}]
  set segments [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set k [expr {$with_start ? 0 : 1}]} {$k <= $segments} {incr k} {
    set distance [expr {$length * $k / $segments}]
    if {$distance <= $east} {
      lappend points [list [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $distance}] $start_y]
    } else {
      lappend points [list $end_x [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($distance - $east)}]]
    }
  }
  return $points
}

# Mean centre of a list of pins
proc group_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  list $x $y
}

# Pins split into groups of at most size, each within span (um, half
# perimeter), by halving along the wider side
proc location_groups {iterms size span} {
  set points [lmap iterm $iterms { list $iterm {*}[centre $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $iterms]
  if {$count <= 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $iterms]
  }
  set sorted [lmap point [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points] { lindex $point 0 }]
  set parts [expr {max(2, int(ceil($count / double($size))))}]
  set first [expr {max(1, int(round($count * ceil($parts / 2.0) / $parts)))}]
  concat [location_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [location_groups [lrange $sorted $first end] $size $span]
}

# Loads of a signal net beyond the fanout limit go behind buffers, one for
# each group of nearby loads
proc split_signal_net {net master limit prefix} {
  global block database dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set size [expr {max($limit, int(ceil([llength $loads] / double($limit))))}]
  set groups [location_groups $loads $size 1e9]
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    set buffer [odb::dbInst_create $block [$database findMaster $master] ${prefix}_$index]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    incr index
  }
  return $index
}

proc output_net {instance pin} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "cts: no instance $instance"
  }
  [$inst findITerm $pin] getNet
}

# Late rising arrival of the clock at every register and macro clock pin
proc sink_arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $key 0] eq $clock && [lindex $key 1] eq "slow"} {
        dict set found [sta::sta_to_db_pin $pin] $time
      }
    }
  }
  return $found
}

# The clock input of a tree cell, or nothing for a sink
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_buf_*    { return [$inst findITerm A] }
    sg13g2_*lgcp_*  { return [$inst findITerm CLK] }
  }
  return ""
}

# Earliest and latest sink below each tree cell, found by walking up from
# every sink to the domain's root net; sinks that do not reach it are left
# out. The entry "" holds the span of the whole domain.
proc subtree_spans {arrivals root} {
  set spans {}
  dict for {iterm time} $arrivals {
    set net [$iterm getNet]
    set path {}
    for {set hop 0} {$hop < 64 && $net ne $root} {incr hop} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set input [clock_input $inst]
      if {$input eq ""} break
      lappend path $inst
      set net [$input getNet]
    }
    if {$net ne $root} continue
    foreach inst [linsert $path 0 ""] {
      if {[dict exists $spans $inst]} {
        lassign [dict get $spans $inst] low high count
        dict set spans $inst [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count]]
      } else {
        dict set spans $inst [list $time $time 1]
      }
    }
  }
  return $spans
}

proc balance_domain {clock root window step step_max pass} {
  global balance_buffer
  set arrivals [sink_arrivals $clock]
  set spans [subtree_spans $arrivals $root]
  lassign [dict get $spans ""] earliest latest sink_count
  set floor [expr {$latest - $window}]

  # Top down: a cell is delayed when all its sinks are early, by what brings
  # the earliest into the window without pushing the latest past the top.
  # A chain is as long as the typical step requires, but no longer than the
  # largest step allows below the latest arrival.
  set chains 0
  set added 0
  set frontier [list [list $root 0.0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net shift
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $arrivals $iterm]} {
        # A sink on a net whose other loads arrive late gets a chain of its own
        set low [expr {[dict get $arrivals $iterm] + $shift}]
        set count 0
        if {$low < $floor} {
          set count [expr {min(int(ceil(($floor - $low) / $step)), int(floor(($latest - $low) / $step_max)))}]
        }
        if {$count > 0} {
          lassign [centre $iterm] x y
          insert_chain $net $balance_buffer [lrepeat $count [list $x $y]] clock_balance_${clock}_${pass}_[incr chains] [list $iterm]
          incr added $count
        }
        continue
      }
      if {![dict exists $spans $inst] || [clock_input $inst] ne $iterm} continue
      lassign [dict get $spans $inst] low high
      set low [expr {$low + $shift}]
      set high [expr {$high + $shift}]
      set count 0
      if {$low < $floor} {
        set count [expr {min(int(ceil(($floor - $low) / $step)), int(floor(($latest - $high) / $step_max)))}]
      }
      set own_shift $shift
      if {$count > 0} {
        lassign [centre $iterm] x y
        insert_chain $net $balance_buffer [lrepeat $count [list $x $y]] clock_balance_${clock}_${pass}_[incr chains] [list $iterm]
        set own_shift [expr {$shift + $count * $step_max}]
        incr added $count
      }
      set driver [$inst getFirstOutput]
      if {$driver ne "NULL" && [$driver getNet] ne "NULL"} {
        set output [$driver getNet]
        lappend frontier [list $output $own_shift]
      }
    }
  }
  puts [format "cts: %s pass %s, %d sinks from %.3f to %.3f ns, %d chains of %d buffers" $clock $pass \
    $sink_count [expr {$earliest * 1e9}] [expr {$latest * 1e9}] $chains $added]
  return $added
}

# ----------------------------------------------------------------------------
# Path of the latest sink
# ----------------------------------------------------------------------------

# Late rising arrival (ns) at a pin of the tree, slow corner
proc pin_arrival {inst pin clock} {
  set found ""
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    return ""
  }
  dict for {key time} [::clock_arrival::edges [lindex [$sta_pin vertices] 0] rise max] {
    if {[lindex $key 0] eq $clock && [lindex $key 1] eq "slow"} {
      set found [expr {$time * 1e9}]
    }
  }
  return $found
}

# Each cell from the port to the domain's latest sink, with the arrival at
# its clock output and the part of the tree that it belongs to
proc latest_sink_path {clock} {
  set arrivals [sink_arrivals $clock]
  set latest_time -1
  dict for {iterm time} $arrivals {
    if {$time > $latest_time} {
      set latest_time $time
      set latest $iterm
    }
  }
  set rows [list [list [[$latest getInst] getName] [[[$latest getInst] getMaster] getName] sink [expr {$latest_time * 1e9}]]]
  set net [$latest getNet]
  set behind_gate 0
  for {set hop 0} {$hop < 64} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_mux2_* { set input A0 }
      sg13g2_*lgcp_* { set input CLK }
      default { set input A }
    }
    set name [$inst getName]
    switch -glob $name {
      u_occ_* - *_controller_* { set part controller }
      clock_trunk_* { set part trunk }
      clock_balance_* { set part balance }
      default {
        if {[string match sg13g2_*lgcp_* $master]} {
          set part gate
          set behind_gate 1
        } elseif {[llength [lsearch -all -index 2 $rows gate]]} {
          set part to_gate
        } else {
          set part tree
        }
      }
    }
    lappend rows [list $name $master $part [pin_arrival $inst [[$driver getMTerm] getName] $clock]]
    set net [[$inst findITerm $input] getNet]
  }
  return [lreverse $rows]
}

# ----------------------------------------------------------------------------
# Tree loads
# ----------------------------------------------------------------------------

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock tree: net [$net getName] has no driver"
}

proc distance {a b} {
  lassign [$a getAvgXY] found_a xa ya
  lassign [$b getAvgXY] found_b xb yb
  if {!$found_a || !$found_b} {
    error "clock tree: no location for [[$a getInst] getName] or [[$b getInst] getName]"
  }
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($::dbu)}]
}

# Loads of a net after the moves counted in load_change
proc loads_after {net} {
  global load_change
  set change [expr {[dict exists $load_change $net] ? [dict get $load_change $net] : 0}]
  return [expr {[$net getITermCount] - 1 + $change}]
}

# Latest rising clock arrival at a pin (ns)
proc clock_time {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock tree: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set latest ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  if {$latest eq ""} {
    error "clock tree: no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {$latest * 1e9}]
}

# ----------------------------------------------------------------------------
# Macro crossings
# ----------------------------------------------------------------------------

# Over a macro only Metal5 is free for signal wires, and Metal5 runs east to
# west, so a tree net whose driver and load lie below and above a macro,
# within its width, runs round the macro's nearer end. The tree builder
# clusters by distance alone, and the thin SRAMs in the middle of the core
# split its clusters: on release 2.0's extracted final views the latest core
# sinks hung below such nets (a leaf net of 260 um half perimeter routed in
# 1,096 um, its clock gates 0.4 ns after their siblings).
proc detoured {a b} {
  lassign [$a getAvgXY] found_a xa ya
  lassign [$b getAvgXY] found_b xb yb
  if {!$found_a || !$found_b} {
    error "clock tree: no location for [[$a getInst] getName] or [[$b getInst] getName]"
  }
  set scale [expr {double($::dbu)}]
  set x_low  [expr {min($xa, $xb) / $scale}]
  set x_high [expr {max($xa, $xb) / $scale}]
  set y_low  [expr {min($ya, $yb) / $scale}]
  set y_high [expr {max($ya, $yb) / $scale}]
  set length [expr {$x_high - $x_low + $y_high - $y_low}]
  # A macro's own clock pin lies on its lower edge, so a pin on the edge
  # counts as below the macro
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$y_low <= $bottom && $y_high >= $top && $left <= $x_low && $x_high <= $right} {
      set length [expr {$length + 2 * min($x_low - $left, $right - $x_high)}]
    }
  }
  return $length
}

# Each load of a tree net that lies round a macro from its driver moves to
# the net of the same level and tree whose driver it reaches by the shortest
# route, below the fanout limit, where the route is shorter by more than
# detour (um) and the new driver's clock arrives within window (ns) of the
# old one's, so that no load leaves its level's branch delay. The tree
# builder names the cluster leaves clknet_leaf_N_ROOT and the levels
# clknet_L_N_0_ROOT and clknet_L_N__leaf_ROOT. Returns the moves as
# {iterm from to route shortest}, counted in load_change, and leaves the
# pins in skip where they are.
proc crossing_moves {detour window skip prefix} {
  global block fanout_limit load_change
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
    }
  }

  set tree_levels [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {[regexp {^clknet_leaf_\d+_(.+)$} $name -> root]} {
      dict lappend tree_levels "leaf $root" $net
    } elseif {[regexp {^clknet_(\d+)_\d+_(?:0_|_leaf_)(.+)$} $name -> level root]} {
      dict lappend tree_levels "$level $root" $net
    }
  }
  if {![dict size $tree_levels]} {
    error "$prefix: no net of the tree builder's naming"
  }

  sta::worst_slack_cmd max
  set moves {}
  dict for {level nets} $tree_levels {
    foreach net $nets {
      set driver [leaf_driver $net]
      set driver_time ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $skip} continue
        set route [detoured $driver $iterm]
        if {$route - [distance $driver $iterm] <= $detour} continue
        if {[loads_after $net] <= 1} {
          puts [format "%s: %s stays on %s (%.0f um round a macro), the last load of its net" $prefix [[$iterm getInst] getName] [$net getName] $route]
          continue
        }
        if {$driver_time eq ""} {
          set driver_time [clock_time $driver]
        }
        set best ""
        set shortest [expr {$route - $detour}]
        foreach other $nets {
          if {$other eq $net || [loads_after $other] >= $fanout_limit} continue
          set other_route [detoured [leaf_driver $other] $iterm]
          if {$other_route < $shortest && abs([clock_time [leaf_driver $other]] - $driver_time) <= $window} {
            set best $other
            set shortest $other_route
          }
        }
        if {$best eq ""} {
          puts [format "%s: %s stays on %s (%.0f um round a macro), no net of its level is nearer by %s um with a driver within %s ns" $prefix [[$iterm getInst] getName] [$net getName] $route $detour $window]
          continue
        }
        lappend moves [list $iterm $net $best $route $shortest]
        lappend skip $iterm
        dict incr load_change $net -1
        dict incr load_change $best 1
      }
    }
  }
  return $moves
}
