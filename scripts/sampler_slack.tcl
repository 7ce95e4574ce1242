# ============================================================================
# sampler_slack.tcl  Settling time of the one-stage reset level synchronizers
# ============================================================================

# The worst setup slack of the paths that start at each one-stage
# synchronizer's flop, in func at the slow corner, on the sign-off command's
# final database, slow parasitics and the func constraints. That slack is the
# time that the flop has to settle from a metastable state before its readers
# take a wrong value. A flop that is missing or starts no constrained path
# fails the script.
#
# Environment: SAMPLER_DB, SAMPLER_SPEF, SAMPLER_SDC, SAMPLER_FLOPS (a list of
# register names) and SAMPLER_REPORT. The flow's slow cell and SRAM views are
# read.

source [file join [file dirname [info script]] .. flow config.tcl]

foreach variable {SAMPLER_DB SAMPLER_SPEF SAMPLER_SDC SAMPLER_FLOPS SAMPLER_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "sampler_slack: $variable is not set"
  }
}

suppress_message STA 1212
foreach lib [concat [list $cell_lib_slow] $sram_libs_slow] {
  read_liberty $lib
}
read_db $::env(SAMPLER_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(SAMPLER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SAMPLER_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SAMPLER_SDC)

set channel [open $::env(SAMPLER_REPORT) w]
puts $channel [format "%-40s %-12s %10s %10s  %s" flop clock period_ns slack_ns endpoint]
set failed 0
# A register's flop keeps its name with the mapper's suffix ($_DFF_...)
foreach flop $::env(SAMPLER_FLOPS) {
  set cell {}
  foreach candidate [get_cells -quiet "$flop\$_*"] {
    if {[llength [get_pins -quiet -of_objects $candidate -filter "is_clock"]]} {
      lappend cell $candidate
    }
  }
  if {[llength $cell] != 1} {
    puts $channel [format "%-40s missing" $flop]
    set failed 1
    continue
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
  set paths [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel [format "%-40s no constrained path" $flop]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set clock [get_property [get_property $path startpoint_clock] full_name]
  set period [get_property [get_clocks $clock] period]
  puts $channel [format "%-40s %-12s %10.3f %10.3f  %s" $flop $clock $period \
                   [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts [exec cat $::env(SAMPLER_REPORT)]
if {$failed} {
  error "sampler_slack: a flop is missing or starts no constrained path"
}
