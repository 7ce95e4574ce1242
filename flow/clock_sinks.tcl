# ============================================================================
# clock_sinks.tcl  Far clock loads moved to a sibling net of the tree
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

read_db $::env(SINKS_INPUT)
set_thread_count $route_threads
set database [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# The tree builder can cluster a register with leaves far away (closing run
# E: an RMII A register 1,272 um from its leaf buffer, at 255 ps of clock
# slew against 150 at the typical corner). Such a pin goes to the leaf of the
# same level and tree whose buffer lies nearest it, below the fanout limit and
# within the distance, so that its insertion delay stays that of its level.
set levels [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_(\d+)_\d+__leaf_(.+)$} [$net getName] -> level root]} {
    dict lappend levels "$level $root" $net
  }
}
if {![dict size $levels]} {
  error "clock_sinks: no leaf net of the tree builder's naming"
}

# A leaf whose loads all lie farther than clock_sink_distance from its buffer
# and within clock_sink_distance of each other keeps them, and the buffer
# moves to their centre. Moving all but the last would leave that one alone on
# a long wire over the antenna ratio, which a clock net may not mend with a
# diode.
proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc far_cluster {net loads} {
  global clock_sink_distance
  if {![llength $loads] || [[[leaf_driver $net] getInst] findITerm A] eq "NULL"} {
    return 0
  }
  set driver [leaf_driver $net]
  set nearest [tcl::mathfunc::min {*}[lmap iterm $loads { distance $driver $iterm }]]
  expr {$nearest > $clock_sink_distance && [load_span $loads] <= $clock_sink_distance}
}

set far_leaves [dict create]
dict for {level nets} $levels {
  foreach net $nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[far_cluster $net $loads]} {
      dict set far_leaves [$net getName] $net
      puts [format "clock_sinks: %s keeps its %d loads, which lie together far from its buffer %s" \
        [$net getName] [llength $loads] [[[leaf_driver $net] getInst] getName]]
    }
  }
}

# A leaf keeps at least one of its loads, and a leaf that takes loads stays
# within the fanout limit with every move counted
set moves {}
set load_change [dict create]
dict for {level nets} $levels {
  foreach net $nets {
    if {[dict exists $far_leaves [$net getName]]} continue
    set driver [leaf_driver $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match $clock_sink_masters [[[$iterm getInst] getMaster] getName]]} continue
      set far [distance $driver $iterm]
      if {$far <= $clock_sink_distance} continue
      if {[loads_after $net] <= 1} {
        puts [format "clock_sinks: %s stays on %s (%.0f um), the last load of its leaf" [[$iterm getInst] getName] [$net getName] $far]
        continue
      }
      set best ""
      set nearest $clock_sink_distance
      foreach other $nets {
        if {$other eq $net || [loads_after $other] >= $fanout_limit || [dict exists $far_leaves [$other getName]]} continue
        set near [distance [leaf_driver $other] $iterm]
        if {$near < $nearest} {
          set best $other
          set nearest $near
        }
      }
      if {$best eq ""} {
        puts [format "clock_sinks: %s stays on %s (%.0f um), no leaf of its level lies within $clock_sink_distance um" [[$iterm getInst] getName] [$net getName] $far]
        continue
      }
      lappend moves [list $iterm $net $best $far $nearest]
      dict incr load_change $net -1
      dict incr load_change $best 1
    }
  }
}

# ----------------------------------------------------------------------------
# Macro crossings
# ----------------------------------------------------------------------------

# Loads of tree nets that run round a macro move as in the clock tree stage
# (flow/clock_procs.tcl), timed on the second round's extraction at the slow
# corner. A load that a net gains makes the net's other loads later: on
# release 2.0's second-round database the rule moved 48 loads, and a level-7
# net that took a leaf buffer 520 um from its driver clocked its six other
# leaves 0.12 ns later, which are then the core's latest sinks
# (runs/clock_tree.rst, section 15).
define_corners slow
read_liberty -corner slow $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
# ctrl_clk is generated at its own port, so with propagated clocks the timer
# notes that no path leads there from core_clk (STA-1062); that is expected
tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
  error "clock_sinks: the functional constraints name objects that do not exist"
}
source $rc_script
read_spef -corner slow $::env(SINKS_PARASITICS)_slow.spef
sta::worst_slack_cmd max

set moved_iterms {}
foreach move $moves {
  lappend moved_iterms [lindex $move 0]
}
foreach net [dict values $far_leaves] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved_iterms $iterm
    }
  }
}
set crossing [crossing_moves $clock_sink_detour $clock_sink_window $moved_iterms clock_sinks]
set crossing_moves [llength $crossing]
lappend moves {*}$crossing
puts "clock_sinks: $crossing_moves tree loads moved off nets that run round a macro"

# Named moves
foreach {pin_name net_name} $clock_sink_moves {
  set inst [$block findInst [file dirname $pin_name]]
  set to [$block findNet $net_name]
  if {$inst eq "NULL" || $to eq "NULL" || [set iterm [$inst findITerm [file tail $pin_name]]] eq "NULL"} {
    error "clock_sinks: $pin_name or $net_name is not in the block"
  }
  if {[$to getITermCount] > $fanout_limit} {
    error "clock_sinks: $net_name already drives [expr {[$to getITermCount] - 1}] pins"
  }
  set from [$iterm getNet]
  lappend moves [list $iterm $from $to [distance [leaf_driver $from] $iterm] [distance [leaf_driver $to] $iterm]]
}

# A leaf left only with loads that lie together far from its buffer, such as
# the last load of a leaf whose other far loads moved, takes its buffer to them
set moved_out [dict create]
set moved_in [dict create]
foreach move $moves {
  lassign $move iterm from to
  dict lappend moved_out [$from getName] $iterm
  dict lappend moved_in [$to getName] $iterm
}
dict for {level nets} $levels {
  foreach net $nets {
    set name [$net getName]
    if {[dict exists $far_leaves $name]} continue
    set out [expr {[dict exists $moved_out $name] ? [dict get $moved_out $name] : {}}]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && $iterm ni $out ? $iterm : [continue]} }]
    if {[dict exists $moved_in $name]} {
      lappend loads {*}[dict get $moved_in $name]
    }
    if {[far_cluster $net $loads]} {
      dict set far_leaves $name $net
      puts [format "clock_sinks: %s is left with %d loads that lie together far from its buffer %s" \
        $name [llength $loads] [[[leaf_driver $net] getInst] getName]]
    }
  }
}

# ----------------------------------------------------------------------------
# Reconnection and routing
# ----------------------------------------------------------------------------

global_route -start_incremental
set touched [dict create]
foreach move $moves {
  lassign $move iterm from to far near
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
  puts [format "clock_sinks: %s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$from getName] $far [$to getName] $near]
}

# Buffers of far leaves, at the centre of their loads
set leaf_buffers {}
foreach net [dict values $far_leaves] {
  set buffer [[leaf_driver $net] getInst]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [group_centre $loads] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set input [[$buffer findITerm A] getNet]
  dict set touched [$net getName] $net
  dict set touched [$input getName] $input
  lappend leaf_buffers $buffer
}

# Root twins. A clock mux's root buffer and its twins (flow/cts.tcl) stand
# together and take their loads in strips from west to east. On the east edge
# the RMII root's buffers drove 72 loads spread over 570 um of height, and in
# release 2.1's first run three RMII B registers 370 um from them had 172 ps of
# clock slew at the typical corner (limit 150). Where a load of such a group
# (one root with twins, one input net) lies farther than clock_root_reach from
# its buffer, the group's loads are shared out again in groups by place,
# within the fanout limit, and each buffer stands at the centre of its share.
# A share beyond the group's buffers gets a buffer of the same master.
set root_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*_clock_mux_root_\d+)(_twin_\d+)?$} [$inst getName] -> base]} {
    set input [[$inst findITerm A] getNet]
    dict lappend root_groups "$base [$input getName]" $inst
  }
}
set root_buffers {}
dict for {key buffers} $root_groups {
  set loads {}
  set reach 0
  foreach buffer $buffers {
    set output [$buffer findITerm X]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set reach [expr {max($reach, [distance $output $iterm])}]
      }
    }
  }
  if {[llength $buffers] < 2 || $reach <= $clock_root_reach} continue
  set shares [location_groups $loads $fanout_limit 1e9]
  set buffers [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $buffers]
  set base [lindex $key 0]
  set input [[[lindex $buffers 0] findITerm A] getNet]
  while {[llength $buffers] < [llength $shares]} {
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block [[lindex $buffers 0] getMaster] ${base}_share_$index]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${base}_share_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    lappend buffers $buffer
  }
  if {[llength $buffers] > [llength $shares]} {
    error "clock_sinks: $base has [llength $buffers] buffers for [llength $shares] shares of its loads"
  }
  foreach buffer $buffers share $shares {
    set output [[$buffer findITerm X] getNet]
    foreach iterm $share {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [group_centre $share] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set touched [$output getName] $output
    lappend root_buffers $buffer
  }
  dict set touched [$input getName] $input
  puts [format "clock_sinks: %s on %s: %d loads up to %.0f um away shared among %d buffers by place" \
    $base [$input getName] [llength $loads] $reach [llength $shares]]
}

# Port buffers, placed inside the core next to the pin; only they move in
# the legalization
set port_buffers {}
foreach {port_name master} $clock_port_buffers {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_sinks: no net on port $port_name"
  }
  set port_net [$bterm getNet]
  set core [$block getCoreArea]
  set pin_box [$bterm getBBox]
  set x [expr {min([$core xMax] - 10 * $dbu, max([$core xMin] + 10 * $dbu, ([$pin_box xMin] + [$pin_box xMax]) / 2)) / double($dbu)}]
  set y [expr {min([$core yMax] - 10 * $dbu, max([$core yMin] + 10 * $dbu, ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
  set buffer_net [insert_chain $port_net $master [list [list $x $y]] ${port_name}_port]
  lappend port_buffers [$block findInst ${port_name}_port_0]
  dict set touched [$port_net getName] $port_net
  dict set touched [$buffer_net getName] $buffer_net
  puts [format "clock_sinks: %s buffered by %s_port_0 (%s) at %.1f %.1f" $port_name $port_name $master $x $y]
}
if {[llength $port_buffers] || [llength $root_buffers] || [llength $leaf_buffers]} {
  legalize_only [concat $port_buffers $root_buffers $leaf_buffers]
  foreach inst [concat $port_buffers $root_buffers $leaf_buffers] {
    puts "clock_sinks: [$inst getName] legalized at [lmap value [$inst getLocation] { expr {$value / double($dbu)} }]"
  }
}
puts "clock_sinks: [llength $moves] pins moved"
route_touched $touched clock_sinks
write_db $::env(SINKS_OUTPUT)
