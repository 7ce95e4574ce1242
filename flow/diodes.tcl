# ============================================================================
# diodes.tcl  Antenna diodes at the macro pins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

read_db $build_dir/6_cts.odb
set_thread_count $thread_count

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]
set diode_master [$database findMaster $antenna_diode]
set row_height   [expr {[$diode_master getHeight] / double($dbu)}]
set diode_width  [expr {[$diode_master getWidth] / double($dbu)}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The gate inside an SRAM takes up to 41% of the antenna ratio from the
# macro's own wire, which check_antennas does not see, and a driver or diode
# protects only from the metal layer that joins it. Every macro input and
# every gate that a macro output drives gets a diode of its own beside the
# pin, so that it joins on the lowest layers whatever route the net takes.
# Clock nets take none here, since the clock stages move their loads: the
# macro clock pins take theirs in the area ECO stage (flow/eco_area.tcl),
# after the clock stages, as do the pins that a later repair's buffer parts
# from their diodes.
proc outside_halo {iterm} {
  global dbu macro_halo row_height diode_width
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / (2.0 * $dbu)}]
  set y [expr {([$pin yMin] + [$pin yMax]) / (2.0 * $dbu)}]
  set gaps [list \
    bottom [expr {$y - [$macro yMin] / double($dbu)}] \
    top    [expr {[$macro yMax] / double($dbu) - $y}] \
    left   [expr {$x - [$macro xMin] / double($dbu)}] \
    right  [expr {[$macro xMax] / double($dbu) - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $side {
    bottom { list $x [expr {[$macro yMin] / double($dbu) - $macro_halo - $row_height}] }
    top    { list $x [expr {[$macro yMax] / double($dbu) + $macro_halo}] }
    left   { list [expr {[$macro xMin] / double($dbu) - $macro_halo - $diode_width}] $y }
    right  { list [expr {[$macro xMax] / double($dbu) + $macro_halo}] $y }
  }
}

set targets {}
set macro_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lappend targets [list $net $iterm {*}[outside_halo $iterm]]
      incr macro_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [centre $load] x y
        lappend targets [list $net $load $x $y]
        incr driven_gates
      }
    }
  }
}
if {$macro_inputs == 0} {
  error "diodes: no macro input found"
}

# ----------------------------------------------------------------------------
# Insertion and legalization
# ----------------------------------------------------------------------------

set diodes {}
set index 0
foreach target $targets {
  lassign $target net iterm x y
  set diode [odb::dbInst_create $block $diode_master macro_diode_$index]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  lappend diodes [list $diode $iterm]
  incr index
}

legalize_only [lmap entry $diodes { lindex $entry 0 }]

# Distance from each diode to the pin it guards, as the router will see it
set distances {}
foreach entry $diodes {
  lassign $entry diode iterm
  lassign [centre [$diode findITerm A]] dx dy
  lassign [centre $iterm] px py
  lappend distances [expr {abs($dx - $px) + abs($dy - $py)}]
}
set distances [lsort -real $distances]
set count [llength $distances]
set median [lindex $distances [expr {$count / 2}]]
set worst  [lindex $distances end]
if {$worst > $diode_max_distance} {
  error "diodes: a diode lies [format %.1f $worst] um from its pin, over $diode_max_distance um"
}

set channel [open $report_dir/diodes.rpt w]
puts $channel [format "%-22s %8d" macro_inputs $macro_inputs]
puts $channel [format "%-22s %8d" driven_gates $driven_gates]
puts $channel [format "%-22s %8.1f um" median_distance $median]
puts $channel [format "%-22s %8.1f um" worst_distance $worst]
close $channel

write_db $build_dir/6_diodes.odb
