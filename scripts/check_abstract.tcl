# ============================================================================
# check_abstract.tcl  LEF abstract against the routed block
# ============================================================================

set database $::env(CHECK_DB)
set abstract $::env(CHECK_LEF)
foreach required [list $database $abstract] {
  if {![file readable $required]} {
    puts "FAIL $required is missing"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

read_lef -library $abstract
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib getName] ne [file rootname [file tail $abstract]]} continue
  set master [$lib findMaster [$block getName]]
}
if {$master eq "" || $master eq "NULL"} {
  puts "FAIL $abstract holds no macro [$block getName]"
  exit 1
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The edge that a shape touches, or inside
proc side_of {x_min y_min x_max y_max width height} {
  set sides {}
  if {$y_max == $height} { lappend sides north }
  if {$y_min == 0}       { lappend sides south }
  if {$x_min == 0}       { lappend sides west }
  if {$x_max == $width}  { lappend sides east }
  return [expr {[llength $sides] ? [join $sides -] : "inside"}]
}

# Each shape as layer, side and box, in the block's coordinates
proc shapes_of {boxes width height} {
  set shapes {}
  foreach box $boxes {
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend shapes [list [[$box getTechLayer] getName] [side_of {*}$coordinates $width $height] {*}$coordinates]
  }
  return [lsort $shapes]
}

set width  [$die dx]
set height [$die dy]
set signal_pins 0
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$name has no pin in the abstract"
    continue
  }
  set placed [shapes_of [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] $width $height]
  set abstract_shapes [shapes_of [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] $width $height]
  if {$placed ne $abstract_shapes} {
    fail "$name: placed [lrange [lindex $placed 0] 0 1] [lrange [lindex $placed 0] 2 end], abstract [lrange [lindex $abstract_shapes 0] 0 1] [lrange [lindex $abstract_shapes 0] 2 end]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$mterm getSigType] ne [$bterm getSigType]} {
      fail "$name is [$mterm getSigType] in the abstract, [$bterm getSigType] in the block"
    }
    foreach shape $abstract_shapes {
      if {[lindex $shape 0] ne "TopMetal1"} {
        fail "$name has a shape on [lindex $shape 0]"
      }
      incr supply_shapes
    }
  } else {
    foreach shape $abstract_shapes {
      if {[lindex $shape 1] eq "inside"} {
        fail "$name has a shape off the block edge"
      }
    }
    incr signal_pins
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "[$mterm getName] is in the abstract but not in the block"
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set wanted {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
if {[lsort -unique $covered] ne [lsort $wanted]} {
  fail "obstructions over the whole block on [lsort -unique $covered], wanted $wanted"
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "check_abstract: [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, $signal_pins signal pins, $supply_shapes supply shapes on TopMetal1, obstructions on [lsort -unique $covered], $failures failures: $verdict"
exit [expr {$failures ? 1 : 0}]
