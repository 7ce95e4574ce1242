# ============================================================================
# cts.tcl  Clock trunk, clock trees and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/5_2_placed.odb
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $cell_lib_fast
foreach lib $sram_libs_fast {
  read_liberty -corner fast $lib
}
set_thread_count $thread_count

set sdc_file $project_root/constraints/spey_gw_func.sdc
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp {WARNING STA} $sdc_log]} {
  error "cts: the functional constraints name objects that do not exist"
}

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_procs.tcl]

# ----------------------------------------------------------------------------
# Controller clocks
# ----------------------------------------------------------------------------

# The controllers' sequencers and reset synchronizers sit on the raw port
# clock. They move behind a buffer of their own, so that the capture mux and
# the pulse gate stay on the port net and no tree level is added ahead of
# the domain's trunk.
foreach port {core_clk lane_tx_clk} {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  insert_chain $net $controller_buffer [list [group_centre $registers]] ${port}_controller $registers
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate of drive 1 with up to 95 registers needed two buffer levels behind
# it, which made the gated registers the latest of the core domain. Each
# gate is cloned so that every copy drives one compact group of registers
# without a buffer, and each copy is placed at the centre of its group. The
# controllers' pulse gates stay as they are.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
set gate_copies {}
set enable_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set groups [location_groups $loads $gate_group_size $gate_group_span]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set index 0
  foreach group $groups {
    set copy $gate
    if {$index} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated getName]_clone_$index]
      $copy_net setSigType [$gated getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clone_count
    }
    lappend gate_copies $copy
    lassign [group_centre $group] x y
    $copy setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  foreach pin {GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    if {[lsearch -exact $enable_nets $net] < 0} {
      lappend enable_nets $net
    }
  }
}

set enable_buffers 0
foreach net $enable_nets {
  incr enable_buffers [split_signal_net $net $enable_buffer $fanout_limit gate_enable_[$net getId]]
}
puts "cts: [llength $gates] clock gates, $clone_count clones, $enable_buffers enable buffers for the fanout limit"

# ----------------------------------------------------------------------------
# Core trunk
# ----------------------------------------------------------------------------

# The core clock enters at the northwest corner and most of its sinks lie
# east and south. The trunk runs east along the north strip, clear of the
# lane-bound buffer, then south to the centre of the sinks, where the tree
# builder takes over from the tap.
set core_root [output_net u_occ_core.u_shift_mux.u_cell X]
set sink_x 0.0
set sink_y 0.0
set sink_count 0
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [centre $iterm] start_x start_y
    continue
  }
  lassign [centre $iterm] x y
  set sink_x [expr {$sink_x + $x}]
  set sink_y [expr {$sink_y + $y}]
  incr sink_count
}
set tap_x [expr {$sink_x / $sink_count}]
set tap_y [expr {$sink_y / $sink_count}]

set trunk_points [path_points $start_x $start_y $tap_x $tap_y $trunk_spacing]
set core_tap [insert_chain $core_root $trunk_buffer $trunk_points clock_trunk]
puts [format "cts: core trunk of %d %s from (%.0f, %.0f) to (%.0f, %.0f) um, %d sinks at the tap" \
  [llength $trunk_points] $trunk_buffer $start_x $start_y $tap_x $tap_y $sink_count]

create_ndr -name clock_trunk {*}$trunk_ndr
set trunk_nets [list $core_root]
for {set k 0} {$k < [llength $trunk_points]} {incr k} {
  lappend trunk_nets [$block findNet clock_trunk_net_$k]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Mux roots
# ----------------------------------------------------------------------------

# The tree builder copies a clock mux that drives a spread net and leaves the
# copy's net, which is not in its list, without a tree (52 to 55 RMII B
# registers on one mux2 in three runs). Each mux-rooted net gets a root
# buffer at the mux, so the tree starts from a buffer.
foreach mux {u_rmii_clock_mux.u_cell u_lane_rx_clock_mux.u_cell u_ctrl_clock_mux.u_cell} {
  set mux_output [[$block findInst $mux] findITerm X]
  insert_chain [$mux_output getNet] $cts_root_buffer [list [centre $mux_output]] [lindex [split $mux .] 0]_root
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every net that reaches a register, a clock gate or a macro clock pin gets
# a tree of its own. Listing them keeps the trunk as placed; a gated net left
# out would get no tree.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match *_CLK $pin]
  }
  expr {$pin eq "CLK" && [regexp {^sg13g2_(.*df.*|.*lgcp.*)} [$master getName]]}
}

# Port nets keep only the controllers' muxes and gates, so that no tree
# level is added ahead of them
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT] >= 0} continue

  # Each gate copy drives its group directly
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]] && ![string match u_occ_* [[$driver getInst] getName]]} continue

  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
      lappend clock_nets [$net getName]
      break
    }
  }
}
puts "cts: [llength $clock_nets] clock nets"

# scan_en reaches every scan flop and clock gate. The functional constraints
# hold it constant, so design repair leaves it alone; the tree builder gives
# it a buffer tree of fanout 8 along with the clocks, and its nets are
# signals again after. A second call of the tree builder in one session
# stops in its characterization (CTS-0065).
lappend clock_nets scan_en

clock_tree_synthesis -clk_nets $clock_nets \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# The tree builder can leave a gate copy's clock pin unconnected (one of
# 2,655 in a trial). Each such copy joins the clock net of the nearest copy
# that has one, and split_fanout below keeps that net within the limit.
set orphans 0
foreach copy $gate_copies {
  if {[[$copy findITerm CLK] getNet] ne "NULL"} continue
  lassign [centre [$copy findITerm CLK]] x y
  set nearest ""
  foreach other $gate_copies {
    if {[[$other findITerm CLK] getNet] eq "NULL"} continue
    lassign [centre [$other findITerm CLK]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  [$copy findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  incr orphans
}
puts "cts: $orphans gate copies reconnected after the tree builder"

set scan_enable_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  $net setSigType SIGNAL
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend frontier [[[$iterm getInst] findITerm X] getNet]
    }
  }
}

# The tree builder's roots may drive up to 16 loads, against the kit's limit
# of 8. Each such buffer gets twins beside it, which take its loads in
# groups from west to east.
proc split_fanout {nets} {
  global block cts_cluster_size
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [lindex [centre $iterm] 0]]
      }
    }
    if {[llength $loads] <= $cts_cluster_size} continue
    set buffer [$driver getInst]
    set loads [lmap entry [lsort -real -index 1 $loads] { lindex $entry 0 }]
    for {set first $cts_cluster_size} {$first < [llength $loads]} {incr first $cts_cluster_size} {
      set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin_$first]
      [$twin findITerm A] connect [[$buffer findITerm A] getNet]
      set twin_net [odb::dbNet_create $block [$net getName]_twin_$first]
      $twin_net setSigType [$net getSigType]
      [$twin findITerm X] connect $twin_net
      $twin setLocation {*}[$buffer getLocation]
      $twin setPlacementStatus PLACED
      foreach iterm [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]] {
        $iterm disconnect
        $iterm connect $twin_net
      }
      incr count
    }
  }
  return $count
}

set clock_tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_tree_nets $net
  }
}
puts "cts: [split_fanout $clock_tree_nets] twin clock buffers, [split_fanout $scan_enable_nets] twin scan enable buffers for the fanout limit"

# Twins share their buffer's input, so a mux root can pass the fanout limit
# (u_rmii_clock_mux drove ten root buffers in release 2.1's first run). Its
# loads then go behind root buffers of their own, in groups by place.
foreach mux {u_rmii_clock_mux.u_cell u_lane_rx_clock_mux.u_cell u_ctrl_clock_mux.u_cell} {
  set prefix [lindex [split $mux .] 0]_split
  set added [split_signal_net [[[$block findInst $mux] findITerm X] getNet] $cts_root_buffer $fanout_limit $prefix]
  for {set index 0} {$index < $added} {incr index} {
    [$block findNet ${prefix}_net_$index] setSigType CLOCK
  }
  puts "cts: $mux drives $added split buffers"
}

detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree builder balances each net's tree on its own, so the branches
# behind clock gates arrive up to 0.5 ns after the ungated registers and the
# macros. Each subtree whose sinks all arrive early is delayed as a whole by
# a chain of buffers ahead of its driver, from the top of the tree down,
# until the domain's sinks lie within the window below its latest arrival.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc_file]
source $rc_script
estimate_parasitics -placement

# Loads of tree nets that run round a macro move to a net of their level on
# their own side (flow/clock_procs.tcl), before the balance, since the
# placement estimate does not see the detour
set load_change [dict create]
set crossing [crossing_moves $cts_crossing_detour $cts_crossing_window {} cts]
foreach move $crossing {
  lassign $move iterm from to route shortest
  $iterm disconnect
  $iterm connect $to
  puts [format "cts: %s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] [$from getName] $route [$to getName] $shortest]
}
puts "cts: [llength $crossing] tree loads moved off nets that run round a macro"
estimate_parasitics -placement

set balance_roots [list \
  core_clk    [$block findNet clock_trunk_net_[expr {[llength $trunk_points] - 1}]] \
  lane_tx_clk [output_net u_occ_lane.u_shift_mux.u_cell X] \
  lane_rx_clk [output_net u_lane_rx_clock_mux.u_cell X]]

foreach {clock root} $balance_roots {
  set window [expr {[dict get $balance_window $clock] * 1e-9}]
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set added [balance_domain $clock $root $window [expr {$balance_step_ns * 1e-9}] [expr {$balance_step_max_ns * 1e-9}] $pass]
    detailed_placement
    estimate_parasitics -placement
    if {!$added} break
  }
  lassign [dict get [subtree_spans [sink_arrivals $clock] $root] ""] earliest latest sink_count
  puts [format "cts: %s balanced, %d sinks from %.3f to %.3f ns" $clock $sink_count [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
}

write_db $build_dir/6_1_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# ctrl_clk balance
# ----------------------------------------------------------------------------

# ctrl_clk and core_clk are timed as synchronous, so the small ctrl tree is
# delayed to the mean insertion of the core tree. The delay cells sit on the
# mux's functional input. In shift and capture scan_clk then reaches the ctrl
# registers as early as the RMII registers, which share the port register
# skew window with them.
set ::clock_tree_built 1
estimate_parasitics -placement

proc mean_insertion {clock} {
  dict get [lindex [::clock_arrival::measure $clock] 2] slow
}

set ctrl_mux [$block findInst u_ctrl_clock_mux.u_cell]
set ctrl_input [$ctrl_mux findITerm A0]
lassign [centre $ctrl_input] ctrl_x ctrl_y
set core_mean [mean_insertion core_clk]
set ctrl_mean [mean_insertion ctrl_clk]
puts [format "cts: mean insertion core %.3f ns, ctrl %.3f ns" [expr {$core_mean * 1e9}] [expr {$ctrl_mean * 1e9}]]

# Delay cells while a whole one still fits, then buffers for the rest
set chain_length 0
while {$core_mean - $ctrl_mean > $ctrl_balance_ns * 1e-9 && $chain_length < 80} {
  set master $ctrl_delay_buffer
  if {$core_mean - $ctrl_mean < $ctrl_delay_step_ns * 1e-9} {
    set master $ctrl_fine_buffer
  }
  insert_chain [$ctrl_input getNet] $master [list [list $ctrl_x $ctrl_y]] ctrl_balance_[incr chain_length] [list $ctrl_input]
  estimate_parasitics -placement
  set ctrl_mean [mean_insertion ctrl_clk]
  puts [format "cts: ctrl chain %d (%s), mean insertion %.3f ns" $chain_length $master [expr {$ctrl_mean * 1e9}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again with
# propagated clocks
tee -variable sdc_log [list read_sdc $sdc_file]
estimate_parasitics -placement

# Gate cloning is off once the tree stands: it copied the RMII clock mux and
# hung 55 registers on the copy with no tree behind it
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_repair_margin -max_passes $cts_setup_passes -skip_gate_cloning

# Setup repair strings dozens of rebuffer cells in series on side paths
# (one chain took a path from -2.0 to -4.7 ns). Each rebuffer that drives
# only another one is removed. The list is never empty when passed, because
# remove_buffers without names strips every buffer, the clock trees too.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "cts: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  detailed_placement
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin $hold_repair_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies and reports
# ----------------------------------------------------------------------------

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

estimate_parasitics -placement
set report $report_dir/cts_func.rpt
set channel [open $report w]
puts $channel [format "%-28s %10s %10s" figure slow fast]
foreach {label side} {setup_wns_ns max hold_wns_ns min} {
  puts $channel [format "%-28s %10.3f %10.3f" $label \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] $side] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] $side] * 1e9}]]
}
puts $channel [format "%-28s %10.3f" setup_tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $channel [format "%-28s %10.3f" hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $channel [format "%-28s %10d" ctrl_balance_buffers [expr {[llength [get_cells -quiet ctrl_balance_*]]}]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
puts [exec cat $report]

write_db $build_dir/6_2_func.odb
