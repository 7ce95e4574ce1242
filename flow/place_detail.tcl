# ============================================================================
# place_detail.tcl  Design repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]

read_db $build_dir/5_1_global.odb
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
set_thread_count $thread_count

tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA} $sdc_log]} {
  error "place_detail: the functional constraints name objects that do not exist"
}

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_dont_use $dont_use_cells
estimate_parasitics -placement

# scan_en and test_mode are constants in this mode, and repair leaves constant
# nets alone, so their fanout trees are built with the constants lifted
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Every switching port gets its own buffer, so the chip sees one known
# driver or load there; the clock ports are left to the clock tree
buffer_ports -inputs -outputs
repair_electrical
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Setup repair on the placed netlist, then legalize what it moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -max_passes $setup_repair_passes
if {[remove_buffer_chains]} {
  detailed_placement
  estimate_parasitics -placement
  repair_electrical
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Repair buffers and ties join the supply nets, and every placed cell must sit
# on a rail of the grid
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place_detail: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_2_placed.odb
