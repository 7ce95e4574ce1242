# ============================================================================
# place_global.tcl  Global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/4_pdn.odb
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
set_thread_count $thread_count

# A constraint that names nothing fails the stage
tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA} $sdc_log]} {
  error "place_global: the functional constraints name objects that do not exist"
}

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_args [list -density $place_density -routability_driven -pad_left 1 -pad_right 1]
if {$place_timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
write_db $build_dir/5_0_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_step stitch
source [file join [file dirname [info script]] scan.tcl]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every endpoint timed, one clock per register, no loop
source [file join [file dirname [info script]] check_constraints.tcl]
if {[llength [constraint_problems $report_dir/check_setup_func.rpt]]} {
  error "place_global: check_setup reports problems (see check_setup_func.rpt)"
}

write_db $build_dir/5_1_global.odb
