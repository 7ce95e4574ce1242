# ============================================================================
# route_global.tcl  Global routing and antenna repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] route_procs.tcl]

read_db $build_dir/6_diodes.odb
set_thread_count $thread_count

# Neighbouring tie cells of one kind share one tie before any net is routed
share_tie_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error on any overflow.
# Timing is loaded only afterwards: with it, each round of overflow removal
# took a minute instead of ten seconds. Pin access is left to the detailed
# router, because with its access points the global router kept twelve
# overflows over the 64x64 macros' pins after a hundred rounds.
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

define_corners slow fast
read_liberty -corner slow $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $cell_lib_fast
foreach lib $sram_libs_fast {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
# ctrl_clk is generated at its own port, so with propagated clocks the timer
# notes that no path leads there from core_clk (STA-1062); that is expected
tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
  error "route_global: the functional constraints name objects that do not exist"
}
source $rc_script

set report $report_dir/groute_func.rpt
close [open $report w]
proc report_stage_slack {label} {
  set channel [open $::report a]
  puts $channel $label
  close $channel
  report_tns >> $::report
  report_wns >> $::report
  report_worst_slack -max >> $::report
  report_worst_slack -min >> $::report
}
scale_groute_rc 1.0
report_stage_slack "before repair, layer values unscaled"
scale_groute_rc $groute_timing_scale
report_stage_slack "before repair, layer values scaled by $groute_timing_scale"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The routed wires are longer than the placement estimate, so setup is
# repaired again against them, and hold in func with it. The incremental
# router left overflow after the repair, so the whole design is routed again,
# which takes under a minute; its new wires move the slack again, so the
# repair runs in rounds.
set_dont_use $dont_use_cells
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  scale_groute_rc 1.0
  repair_electrical
  scale_groute_rc $groute_timing_scale
  repair_timing -setup -setup_margin $setup_repair_margin -max_passes $route_setup_passes -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $setup_repair_margin
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_repair.rpt

  scale_groute_rc 1.0
  report_stage_slack "after repair round $round on global routes, layer values unscaled"
  scale_groute_rc $groute_timing_scale
  report_stage_slack "after repair round $round on global routes, layer values scaled by $groute_timing_scale"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in where a net breaks the ratio; the repair reroutes the nets
# it touched and must leave no overflow either
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/groute_antennas.rpt

global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "route_global: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

scale_groute_rc $groute_timing_scale
report_stage_slack "after antenna repair, layer values scaled by $groute_timing_scale"
scale_groute_rc 1.0
report_stage_slack "after antenna repair, layer values unscaled"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

write_guides $build_dir/7_groute.guide
write_db $build_dir/7_groute.odb
