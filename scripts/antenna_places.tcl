# ============================================================================
# antenna_places.tcl  Instances under the antenna markers
# ============================================================================

set markers $::env(ANTENNA_MARKERS)
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lines {}
set channel [open $markers]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5} {
    error "antenna_places: unparsed marker line '$line'"
  }
  lappend lines $line
}
close $channel

foreach line $lines {
  lassign $line x y rule ratio verdict
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      lappend found "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {![llength $found]} {
    set found {{no instance}}
  }
  puts [format "%-7s %10.3f %10.3f %-16s %7.1f  %s" $verdict $x $y $rule $ratio [join $found ", "]]
}
