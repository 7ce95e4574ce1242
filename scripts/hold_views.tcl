# ============================================================================
# hold_views.tcl  Hold slack of one mode as sessions of different make-up see it
# ============================================================================
#
# Diagnostic, outside the flow. Reads VIEW_DB, times mode VIEW_MODE in one of
# two session make-ups, and writes the worst hold paths and the worst slack at
# each corner to VIEW_REPORT:
#   VIEW_SETUP=single  one corner (VIEW_CORNERS holds one name), read_sdc alone,
#                      as the sign-off command times a mode
#   VIEW_SETUP=corners define_corners with every corner of VIEW_CORNERS, one
#                      read_sdc, as flow/hold.tcl and flow/route_global.tcl do
#   VIEW_SETUP=scenes  a scene for each mode of VIEW_SCENE_MODES at each corner,
#                      as flow/eco.tcl does; VIEW_MODE is then reported
# Parasitics are placement estimates, or VIEW_SPEF_PREFIX_CORNER.spef if set.
# VIEW_TO (and VIEW_FROM), if set, name pins for one more path report.

source [file join [file dirname [info script]] .. flow config.tcl]

set db      $::env(VIEW_DB)
set mode    $::env(VIEW_MODE)
set setup   $::env(VIEW_SETUP)
set corners $::env(VIEW_CORNERS)
set out     $::env(VIEW_REPORT)
set spef    [expr {[info exists ::env(VIEW_SPEF_PREFIX)] ? $::env(VIEW_SPEF_PREFIX) : ""}]

set libs $eco_corner_libs

read_db $db
set_thread_count $thread_count
set ::clock_tree_built 1

proc read_mode_sdc {mode} {
  global project_root
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $project_root/constraints/spey_gw_$mode.sdc
}

switch $setup {
  single {
    if {[llength $corners] != 1} {
      error "hold_views: a single session takes one corner"
    }
    define_corners $corners
    foreach lib [dict get $libs $corners] {
      read_liberty -corner $corners $lib
    }
    read_sdc $project_root/constraints/spey_gw_$mode.sdc
    set scenes [list $corners]
  }
  corners {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_sdc $project_root/constraints/spey_gw_$mode.sdc
    set scenes $corners
  }
  scenes {
    set modes $::env(VIEW_SCENE_MODES)
    foreach lib [concat {*}[lmap corner $corners { dict get $libs $corner }]] {
      read_liberty $lib
    }
    foreach scene_mode $modes {
      set_mode $scene_mode
      foreach corner $corners {
        define_scene ${scene_mode}_$corner -mode $scene_mode -liberty [dict get $libs $corner]
      }
    }
    set scenes [lmap corner $corners { string cat ${mode}_$corner }]
  }
  default {
    error "hold_views: unknown VIEW_SETUP $setup"
  }
}

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
if {$spef ne ""} {
  if {$setup eq "scenes"} {
    foreach scene_mode $::env(VIEW_SCENE_MODES) {
      foreach corner $corners {
        read_spef -corner ${scene_mode}_$corner ${spef}_$corner.spef
      }
    }
  } else {
    foreach corner $corners {
      read_spef -corner $corner ${spef}_$corner.spef
    }
  }
}
if {$setup eq "scenes"} {
  foreach scene_mode $::env(VIEW_SCENE_MODES) {
    sta::set_cmd_scene [sta::find_scene ${scene_mode}_[lindex $corners 0]]
    read_mode_sdc $scene_mode
  }
}

set channel [open $out w]
puts $channel "hold_views: db $db mode $mode setup $setup corners $corners spef [expr {$spef eq {} ? {placement estimate} : $spef}]"
foreach scene $scenes {
  puts $channel [format "worst hold %-14s %8.3f ns  setup %8.3f ns" $scene \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]]
}
close $channel
foreach scene $scenes {
  set path_args [list -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance input_pin} -digits 3]
  lappend path_args -scenes $scene
  report_checks {*}$path_args >> $out
  if {[info exists ::env(VIEW_TO)] && $::env(VIEW_TO) ne ""} {
    set ends [list -to [get_pins $::env(VIEW_TO)]]
    if {[info exists ::env(VIEW_FROM)] && $::env(VIEW_FROM) ne ""} {
      lappend ends -from [get_pins $::env(VIEW_FROM)]
    }
    report_checks {*}$path_args {*}$ends >> $out
  }
}
exit 0
