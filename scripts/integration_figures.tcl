# ============================================================================
# integration_figures.tcl  Pin, supply and row figures of the integration notes
# ============================================================================
# Reads the final database (FIGURES_DB) and prints the figures of sections 1,
# 2.1, 3.1 and 7 of doc/integration.rst, one line a figure, each starting with
# "figures". Every port must fall in one group of the table below; a port in
# none, a group with no port, a port with no pin shape or a supply net with no
# TopMetal1 strap fails the script.

set database $::env(FIGURES_DB)
if {![file readable $database]} {
  puts "FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x0 [$die xMin]; set y0 [$die yMin]; set x1 [$die xMax]; set y1 [$die yMax]

proc um {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

puts "figures die [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"

# ----------------------------------------------------------------------------
# Pin groups, in the order of the notes' table (glob patterns on port names)
# ----------------------------------------------------------------------------
set groups {
  core_clk        {core_clk}
  core_rst_n      {core_rst_n}
  ctrl_axi        {ctrl_clk ctrl_rst_n irq s_axi_*}
  lane_tx_clk     {lane_tx_clk}
  lane            {lane_rst_n lane_rx_clk lane_rx_* lane_tx_data* lane_tx_k*}
  lane_tx_fwd_clk {lane_tx_fwd_clk}
  rmii            {rmii_clk rmii_rst_n rmii_a_* rmii_b_*}
  scan_in         {scan_clk scan_en scan_in* test_mode}
  scan_out        {scan_out*}
}

set members [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group ""
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set group $label; break }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    fail "port $name is in no group"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] == 0} {
    fail "port $name has no pin shape"
    continue
  }
  set box [lindex $boxes 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] >= $y1} {
    set side north; set along [expr {$cx - $x0}]
  } elseif {[$box yMin] <= $y0} {
    set side south; set along [expr {$cx - $x0}]
  } elseif {[$box xMin] <= $x0} {
    set side west; set along [expr {$cy - $y0}]
  } elseif {[$box xMax] >= $x1} {
    set side east; set along [expr {$cy - $y0}]
  } else {
    fail "port $name does not reach the die edge"
    continue
  }
  dict lappend members $group [list $name $side $layer $along]
}

set pins 0
foreach {label patterns} $groups {
  if {![dict exists $members $label]} {
    fail "pin group $label has no port"
    continue
  }
  set entries [dict get $members $label]
  set sides  [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  set layers [lsort -unique [lmap entry $entries {lindex $entry 2}]]
  set alongs [lsort -integer [lmap entry $entries {lindex $entry 3}]]
  if {[llength $sides] != 1 || [llength $layers] != 1} {
    fail "pin group $label spans sides $sides and layers $layers"
  }
  incr pins [llength $entries]
  puts [format "figures pins %-16s %5d ports  %-5s %-7s %9s to %9s um" $label [llength $entries] \
    [join $sides ,] [join $layers ,] [um [lindex $alongs 0]] [um [lindex $alongs end]]]
}
puts "figures pins total $pins signal ports"

# ----------------------------------------------------------------------------
# Supply straps on TopMetal1
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
    continue
  }
  set xs {}; set widths {}; set ylo {}; set yhi {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2}]
      lappend widths [expr {[$wire xMax] - [$wire xMin]}]
      lappend ylo [$wire yMin]
      lappend yhi [$wire yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  if {[llength $xs] < 2} {
    fail "supply net $net_name has [llength $xs] TopMetal1 straps"
    continue
  }
  set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {um [expr {$b - $a}]}]]
  puts [format "figures strap %s %d straps on TopMetal1, width %s um, pitch %s um, first at x = %s um, y = %s to %s um" \
    $net_name [llength $xs] [join [lsort -unique [lmap w $widths {um $w}]] ,] [join $pitches ,] \
    [um [expr {[lindex $xs 0] - $x0}]] [um [expr {[tcl::mathfunc::min {*}$ylo] - $y0}]] [um [expr {[tcl::mathfunc::max {*}$yhi] - $y0}]]]
  set first($net_name) [lindex $xs 0]
}
if {[info exists first(VDD)] && [info exists first(VSS)]} {
  puts "figures strap offset VSS - VDD [um [expr {$first(VSS) - $first(VDD)}]] um"
}
set top_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend top_layers [[$wire getTechLayer] getName] }
    }
  }
}
puts "figures strap layers [lsort -unique $top_layers]"

# ----------------------------------------------------------------------------
# Rows and macros
# ----------------------------------------------------------------------------
set rx0 {}; set ry0 {}; set rx1 {}; set ry1 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rx0 [$box xMin]; lappend ry0 [$box yMin]; lappend rx1 [$box xMax]; lappend ry1 [$box yMax]
}
if {[llength $rx0] == 0} {
  fail "the database has no rows"
} else {
  puts [format "figures rows %d, inset west %s east %s south %s north %s um" [llength $rx0] \
    [um [expr {[tcl::mathfunc::min {*}$rx0] - $x0}]] [um [expr {$x1 - [tcl::mathfunc::max {*}$rx1]}]] \
    [um [expr {[tcl::mathfunc::min {*}$ry0] - $y0}]] [um [expr {$y1 - [tcl::mathfunc::max {*}$ry1]}]]]
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
puts "figures macros $macros"

if {$failures > 0} {
  puts "integration_figures: FAIL ($failures)"
  exit 1
}
puts "integration_figures: done"
