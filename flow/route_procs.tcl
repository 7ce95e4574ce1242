# ============================================================================
# route_procs.tcl  Steps of the global-route stage
# ============================================================================

# The global-route estimate with the per-layer values of flow/layer_rc.tcl,
# which were fitted to long detailed-routed nets, put the data delay of the
# 1,697 worst setup paths of closing run C 39% above their extraction
# (median) and their slack 2.0 ns below it, since global routes are longer
# than the detailed ones (8.36 against 6.75 m in run C). Scaled by 0.65, the
# estimate is still pessimistic on 99% of those paths (median -0.50 ns);
# scaled by 0.5 it was optimistic on 31%, and closing run D then left long
# read multiplexer nets unbuffered (runs/utilization.rst, sections 3 and 8).
# The scale applies to timing repair only: slew and capacitance are repaired
# on the unscaled values. Sets every layer at scale times its value.
proc scale_groute_rc {scale} {
  set channel [open $::rc_script]
  set scaled 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) +-resistance (\S+) +-capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
      incr scaled
    }
  }
  close $channel
  if {$scaled != 5} {
    error "route_global: $scaled layers scaled in $::rc_script, 5 expected"
  }
  estimate_parasitics -global_routing
  puts "route_global: global-route estimate at $scale of the layer resistance and capacitance"
}

# Tie cells are inserted one a load (repair_tie_fanout, whose -max_fanout
# this OpenROAD version parses and ignores). Ties of one master whose single
# loads lie within tie_share_distance (um, Manhattan, from the kept tie) are
# merged, up to tie_share_fanout loads a tie; the others and their nets are
# removed. Distances run to the load pin's own shapes, so that the pins along
# a macro's edge count where they lie. Returns the number of ties removed.
proc share_tie_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::tie_share_distance * $dbu}]
  set removed 0
  foreach tie [list $::tie_high $::tie_low] {
    lassign $tie master_name port_name
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm $port_name] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} {
        continue
      }
      lassign [[lindex $loads 0] getAvgXY] found x y
      if {!$found} {
        continue
      }
      lappend ties [list $x $y $inst $net [lindex $loads 0]]
    }
    set ties [lsort -integer -index 0 $ties]
    set count [llength $ties]
    set used [lrepeat $count 0]
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $used $i]} {
        continue
      }
      lset used $i 1
      lassign [lindex $ties $i] x y keeper keeper_net
      lassign [$keeper getLocation] kx ky
      set fanout 1
      for {set j [expr {$i + 1}]} {$j < $count && $fanout < $::tie_share_fanout} {incr j} {
        lassign [lindex $ties $j] lx ly inst net load
        if {$lx - $kx > $limit} {
          break
        }
        if {[lindex $used $j] || abs($lx - $kx) + abs($ly - $ky) > $limit} {
          continue
        }
        lset used $j 1
        incr fanout
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts "repair: $removed tie cells merged into their neighbours"
  return $removed
}
