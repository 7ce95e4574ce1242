# ============================================================================
# extract.tcl  Corner parasitics of a routed database
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set database $::env(EXTRACT_DB)
set prefix   $::env(EXTRACT_PREFIX)

read_db $database
set_thread_count $eco_threads

# This session writes nothing back, since extraction drops the router's
# patches from the database. The platform's rules hold one nominal model,
# which is scaled to each corner's capacitance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $eco_rc_rules

# adjust_rc scales the extracted values, not the last adjusted ones
foreach {corner factor} $eco_cap_factor {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef ${prefix}_$corner.spef
  puts "extract: ${prefix}_$corner.spef at [format %.2f $factor] of nominal capacitance"
}
