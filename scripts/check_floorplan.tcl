# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/config.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# Targets of the specification
set spec_utilization  52.0
set spec_aspect       1.3
set spec_chains       16
set spec_chain_limit  600
set spec_channel      60.0
set spec_top_layer    Metal5
set spec_supply_layer TopMetal1
set utilization_range {50.0 62.0}

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    puts [format "FAIL %-28s %s" $item $detail]
    incr failures
  }
}

if {[info exists ::env(CHECK_DEF)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_2_placed.odb"}]
  read_db $check_db
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict settings_utilization [expr {abs($target_utilization * 100 - $spec_utilization) < 0.01}] "$target_utilization"
verdict settings_aspect [expr {abs($core_width / $core_height - $spec_aspect) < 0.01 * $spec_aspect}] \
  [format "%.3f" [expr {$core_width / $core_height}]]
verdict settings_layers [expr {[lindex [split $signal_layers -] end] eq $spec_top_layer && [lindex [split $clock_layers -] end] eq $spec_top_layer}] \
  "signal $signal_layers, clock $clock_layers"
verdict settings_channel [expr {$macro_channel >= $spec_channel}] "$macro_channel um"
verdict settings_halo [expr {$macro_halo > 0}] "$macro_halo um"
verdict settings_chains [expr {$scan_chain_count == $spec_chains && $scan_chain_limit <= $spec_chain_limit}] \
  "$scan_chain_count chains of at most $scan_chain_limit"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
verdict core_aspect [expr {abs($aspect - $spec_aspect) < 0.01 * $spec_aspect}] [format "%.3f (%.1f x %.1f um)" $aspect [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $cell_area / (($x1 - $x0) * ($y1 - $y0))}]
verdict utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f %% placed (start %.0f %%, placed within %s)" $utilization $spec_utilization $utilization_range]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Unit, master, orientation that faces the bottom-edge pins to its logic, and
# the core edges it stands against
set macro_plan {
  u_lane       RM_IHPSG13_2P_512x32_c2_bm_bist  MX {west south}
  u_lane_txq   RM_IHPSG13_2P_512x32_c2_bm_bist  R0 {west}
  u_egress_a   RM_IHPSG13_1P_512x64_c2_bm_bist  R0 {east north}
  u_egress_b   RM_IHPSG13_1P_512x64_c2_bm_bist  MX {east south}
  u_egress_a   RM_IHPSG13_1P_256x32_c2_bm_bist  MX {east}
  u_egress_b   RM_IHPSG13_1P_256x32_c2_bm_bist  R0 {east}
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

foreach {unit master orientation edges} $macro_plan {
  set found [lmap inst $macros { expr {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  if {[llength $found] != 1} {
    verdict "macro $unit $master" 0 "[llength $found] found"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_of $inst] left bottom right top
  set touching {}
  if {abs($left - $x0) < 1.0}   { lappend touching west }
  if {abs($right - $x1) < 1.0}  { lappend touching east }
  if {abs($bottom - $y0) < 4.0} { lappend touching south }
  if {abs($top - $y1) < 4.0}    { lappend touching north }
  set edges_ok [expr {[llength [lmap edge $edges { expr {$edge in $touching ? [continue] : $edge} }]] == 0}]
  verdict "macro [$inst getName]" [expr {[$inst getOrient] eq $orientation && $edges_ok}] \
    "[$inst getOrient] (plan $orientation), against [join $touching {, }] (plan [join $edges {, }])"
}

# The two 64x64 macros lie in the centre, pins facing each other
set frer [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} \
  [lmap inst $macros { expr {[string match "u_frer.*" [$inst getName]] ? $inst : [continue]} }]]
if {[llength $frer] == 2} {
  lassign $frer lower upper
  lassign [box_of $lower] left
  lassign [box_of $upper] upper_left
  set centred [expr {abs(($left + [lindex [box_of $lower] 2]) / 2 - ($x0 + $x1) / 2) < 50}]
  verdict macro_frer [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $centred}] \
    "lower [$lower getOrient], upper [$upper getOrient], centred $centred"
} else {
  verdict macro_frer 0 "[llength $frer] macros under u_frer"
}

# Inside the core, and channels of at least 60 um between macros
set inside 1
set narrowest 1e9
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  if {$left < $x0 - 0.01 || $bottom < $y0 - 0.01 || $right > $x1 + 0.01 || $top > $y1 + 0.01} {
    set inside 0
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    lassign [box_of $a] al ab ar at
    lassign [box_of $b] bl bb br bt
    set gap [expr {max($bl - $ar, $al - $br, $bb - $at, $ab - $bt)}]
    set narrowest [expr {min($narrowest, $gap)}]
  }
}
verdict macro_inside_core $inside ""
verdict macro_channels [expr {$narrowest >= $spec_channel}] [format "narrowest %.1f um" $narrowest]

# No standard cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_of $inst] left bottom right top
  foreach macro $macros {
    lassign [box_of $macro] ml mb mr mt
    if {$right > $ml - $macro_halo + 0.01 && $left < $mr + $macro_halo - 0.01 && $top > $mb - $macro_halo + 0.01 && $bottom < $mt + $macro_halo - 0.01} {
      incr intruders
    }
  }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells inside a $macro_halo um halo"

# ----------------------------------------------------------------------------
# Diodes at the macro pins
# ----------------------------------------------------------------------------

# After the diode stages (CHECK_DIODES=1) every macro input, clock pins
# included, and every gate that a macro output drives has an antenna diode on
# its net within diode_max_distance (um, Manhattan, between pin centres)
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
if {[info exists ::env(CHECK_DIODES)] && $::env(CHECK_DIODES)} {
  set inputs 0
  set gates 0
  set bare {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        incr inputs
        if {![diode_beside $iterm]} {
          lappend bare "[$macro getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] || [[[$load getInst] getMaster] getName] eq $antenna_diode} continue
          incr gates
          if {![diode_beside $load]} {
            lappend bare "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
  }
  verdict macro_pin_diodes [expr {$inputs > 0 && [llength $bare] == 0}] \
    "$inputs macro inputs and $gates gates on macro outputs, [llength $bare] without a diode within $diode_max_distance um [lrange $bare 0 9]"
} else {
  puts "---- macro_pin_diodes not checked: CHECK_DIODES is not set, as before the diode stage"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set side_plan {
  lane_*      west
  rmii_*      east
  s_axi_*     north
  irq         north
  ctrl_*      north
  core_clk    north
  scan_*      south
  test_mode   south
}
set misplaced {}
set high_layer {}
set core_clk_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $spec_supply_layer} {
          lappend high_layer $name
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern planned} $side_plan {
    if {[string match $pattern $name]} {
      set side $planned
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 5} {
      lappend high_layer $name
    }
    set actual [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
    if {$side ne "" && $actual ne $side} {
      lappend misplaced "$name ($actual)"
    }
    if {$name eq "core_clk"} {
      set core_clk_x [um [$box xMin]]
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"
verdict pin_layers [expr {[llength $high_layer] == 0}] "signals up to $spec_top_layer, supplies on $spec_supply_layer [lrange $high_layer 0 4]"
verdict core_clk_corner [expr {$core_clk_x ne "" && $core_clk_x - $x0 < 150}] "x = $core_clk_x um"

# No macro between the core clock pin and its controller
set occ [lmap inst [$block getInsts] { expr {[string match "u_occ_core.*" [$inst getName]] ? $inst : [continue]} }]
if {[llength $occ] && $core_clk_x ne ""} {
  set occ_x 0.0
  set occ_y 0.0
  foreach inst $occ {
    lassign [$inst getLocation] x y
    set occ_x [expr {$occ_x + [um $x] / [llength $occ]}]
    set occ_y [expr {$occ_y + [um $y] / [llength $occ]}]
  }
  set blocked {}
  foreach macro $macros {
    lassign [box_of $macro] ml mb mr mt
    if {$mr > min($core_clk_x, $occ_x) && $ml < max($core_clk_x, $occ_x) && $mt > $occ_y && $mb < $y1} {
      lappend blocked [$macro getName]
    }
  }
  verdict core_clk_entry [expr {[llength $blocked] == 0}] [format "controller at %.0f, %.0f um %s" $occ_x $occ_y $blocked]
} else {
  verdict core_clk_entry 0 "no u_occ_core cells or no core_clk pin"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2_* { set pin A0 }
      sg13g2_*gcp_* { set pin CLK }
      sg13g2_buf_*  -
      sg13g2_inv_*  -
      sg13g2_dlygate* { set pin A }
      default       { return "" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# The next scan flop of a chain is the one whose SCD lies behind the net,
# directly or through buffers and delay cells that repair put there. Repair
# also buffers a Q net for its functional loads, so every buffer branch is
# searched; a net that reaches two SCD pins, or the chain's own scan_out
# port and an SCD pin, is a fork. Returns {kind object}: scd and the
# flop, port and the port name, or none.
proc next_scan_stage {net port_name} {
  set frontier [list $net]
  for {set hop 0} {$hop < 32 && [llength $frontier]} {incr hop} {
    set found {}
    set next_frontier {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
          lappend found [list port $port_name]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list scd $inst]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next_frontier $out
          }
        }
      }
    }
    if {[llength $found] > 1} {
      return [list fork [lmap item $found { expr {[lindex $item 0] eq "scd" ? [[lindex $item 1] getName] : [lindex $item 1]} }]]
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    set frontier $next_frontier
  }
  return [list none {}]
}

set chains 0
set longest 0
set mixed {}
set bad_ends {}
set open_chains {}
for {set index 0} {$index < 64} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} break
  set net [$port getNet]
  set out_name "scan_out\[$index\]"
  set length 0
  set domains {}
  set last ""
  set ending none
  while {$net ne "NULL" && $length <= 10 * $spec_chain_limit} {
    lassign [next_scan_stage $net $out_name] kind object
    if {$kind ne "scd"} {
      set ending [expr {$kind eq "fork" ? "fork at [$net getName]: $object" : $kind}]
      break
    }
    set next $object
    incr length
    set last $next
    set domain [dict get [dict create {*}$test_domain_of] [clock_port [[$next findITerm CLK] getNet]]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$ending ne "port"} {
    lappend open_chains "$index after $length flops ($ending)"
  }
  if {[llength $domains] > 1} {
    lappend mixed "$index ($domains)"
  }
  if {[regexp {\.stage1(\\?\[|\$|$)} [$last getName]]} {
    lappend bad_ends "$index ([$last getName])"
  }
}
verdict scan_chain_count [expr {$chains == $spec_chains}] "$chains chains"
verdict scan_chain_length [expr {$chains > 0 && $longest <= $spec_chain_limit}] "longest $longest"
verdict scan_chain_domains [expr {$chains > 0 && [llength $mixed] == 0}] "mixed: $mixed"
verdict scan_chain_ends [expr {$chains > 0 && [llength $bad_ends] == 0}] "on a first stage: $bad_ends"
verdict scan_chain_outputs [expr {$chains > 0 && [llength $open_chains] == 0}] "not ending at their scan_out port: $open_chains"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
