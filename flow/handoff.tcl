# ============================================================================
# handoff.tcl  Abstract, netlists and parasitics of the final block
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set database $::env(HANDOFF_DB)
set view_dir $::env(HANDOFF_DIR)
file mkdir $view_dir

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap, tap and antenna cells carry no logic and stay out of the
# timing netlist; the netlist with supply pins keeps every instance of the GDS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isFiller] || [regexp {fill|decap|antenna|tap} $name]} {
      lappend physical_masters $name
    }
  }
}
write_verilog -remove_cells $physical_masters $view_dir/$design_name.v
write_verilog -include_pwr_gnd $view_dir/$design_name.pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Cut resistances as the technology LEF gives them, as the sign-off
# parasitics take them, so that the typical SPEF equals the sign-off one
set lef_channel [open $tech_lef]
set layer ""
foreach line [split [read $lef_channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut_layers($layer) 1
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [info exists cut_layers($layer)]} {
    set cut_resistance($layer) $ohms
  }
}
close $lef_channel
if {![array size cut_resistance]} {
  error "handoff: no cut resistance found in $tech_lef"
}
foreach layer [lsort [array names cut_resistance]] {
  [[ord::get_db_tech] findLayer $layer] setResistance $cut_resistance($layer)
}

# The platform's rules hold one nominal model. The slow and fast files scale
# every capacitance by the same factors as the sign-off parasitics.
set corner_capacitance {typ 1.00 slow 1.12 fast 0.88}

set_thread_count 1
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# adjust_rc scales the extracted values from their nominal, not from the
# previous call
dict for {corner factor} $corner_capacitance {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $view_dir/${design_name}_$corner.spef
  puts "handoff: $view_dir/${design_name}_$corner.spef"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Written last, since make takes it as the sign that this session ended
write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
puts "handoff: [llength [$block getBTerms]] block pins, [llength [$block getInsts]] instances"
