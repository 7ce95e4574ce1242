# ============================================================================
# handoff_read.tcl  Final database and one corner's libraries
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set database $::env(HANDOFF_DB)
set view_dir $::env(HANDOFF_DIR)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)

read_db $database

# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output
set corner_suffix {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner stdcell].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $corner_suffix $corner sram].lib
}
