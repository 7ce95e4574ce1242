# ============================================================================
# handoff_flat.tcl  Constraints as applied and port figures, flat
# ============================================================================

source [file join [file dirname [info script]] handoff_read.tcl]
source $project_root/scripts/port_figures.tcl

set ::clock_tree_built 1
read_sdc $project_root/constraints/spey_gw_$mode.sdc
read_spef $view_dir/${design_name}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints as applied and flat figures
# ----------------------------------------------------------------------------

file mkdir $view_dir/reference
file mkdir $view_dir/sdc
write_sdc -no_timestamp $view_dir/sdc/${design_name}_${mode}_$corner.sdc.new
write_port_figures $view_dir/reference/ports_${mode}_$corner.txt [concat [all_inputs -no_clocks] [all_outputs]]

# The same figures without credit for a clock path that launch and capture
# share inside the block, which no model can hold
set ::sta_crpr_enabled 0
write_port_figures $view_dir/reference/ports_shared_${mode}_$corner.txt [concat [all_inputs -no_clocks] [all_outputs]]
set ::sta_crpr_enabled 1

# Worst slack between core_clk and ctrl_clk, which are timed together, for
# the skew that the chip may allow between their pins
set channel [open $view_dir/reference/clock_pairs_${mode}_$corner.txt w]
puts $channel [format "%-16s %-16s %10s %10s" launch capture setup_ns hold_ns]
foreach {launch capture} {core_clk ctrl_clk ctrl_clk core_clk} {
  if {![llength [get_clocks -quiet $launch]] || ![llength [get_clocks -quiet $capture]]} continue
  set figures {}
  foreach path_delay {max min} {
    set worst "-"
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $path_delay -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend figures [expr {$worst eq "-" ? "-" : [format %.4f $worst]}]
  }
  puts $channel [format "%-16s %-16s %10s %10s" $launch $capture {*}$figures]
}
close $channel

# The slew that the sign-off driver gives at each input, for the model session
set channel [open $view_dir/reference/slews_${mode}_$corner.tcl w]
foreach port [all_inputs] {
  foreach side {max min} {
    foreach edge {rise fall} {
      puts $channel [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
        $edge $side [get_property $port slew_${side}_$edge] [get_full_name $port]]
    }
  }
}
close $channel
puts "handoff: $view_dir/reference/ports_${mode}_$corner.txt"

# ----------------------------------------------------------------------------
# Port constraints for a wrapper around the model
# ----------------------------------------------------------------------------

# The clock arrival at a pin, early (min) or late (max), in ns
proc clock_arrival {pin_name clock_name side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\s$clock_name\\s" " [$path tag] "]} {
      set time [expr {[$path arrival] * 1e9}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "handoff: no arrival of $clock_name at $pin_name"
  }
  return $found
}

# The object names of a value built by the sandbox's get_* commands, by kind
proc collect_objects {value kinds_name} {
  upvar $kinds_name kinds
  if {[lindex $value 0] in {ports clocks pins cells nets}} {
    dict lappend kinds [lindex $value 0] {*}[lrange $value 1 end]
  } elseif {[llength $value] > 1 || [lindex $value 0] ne $value} {
    foreach element $value {
      collect_objects $element kinds
    }
  }
}

proc objects_text {kinds} {
  set parts {}
  foreach kind {ports clocks} {
    if {[dict exists $kinds $kind]} {
      lappend parts "\[get_$kind [list [dict get $kinds $kind]]\]"
    }
  }
  return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
}

# One applied command, rewritten for the wrapper or left out. Objects inside
# the block are gone there: an input delay against a register's clock pin
# takes that pin's clock arrival into its value, and an exception to
# registers of the block ends at the model's data pins. An exception with no
# port end is left out.
proc wrapper_command {command arguments} {
  set words [list $command]
  set reference ""
  set kept_end 0
  set dropped_end 0
  set option ""
  foreach argument $arguments {
    if {[string match -* $argument] && ![string is double $argument]} {
      if {$argument eq "-reference_pin"} {
        set option reference
        continue
      }
      set option $argument
      lappend words $argument
      continue
    }
    set kinds {}
    collect_objects $argument kinds
    if {![dict size $kinds]} {
      lappend words [expr {[string is double $argument] ? $argument : [list $argument]}]
      set option ""
      continue
    }
    set internal [expr {[dict exists $kinds pins] || [dict exists $kinds cells] || [dict exists $kinds nets]}]
    if {$option eq "reference"} {
      set reference [lindex [dict get $kinds pins] 0]
    } elseif {$internal && $option eq "-to"} {
      lappend words {[all_registers -data_pins]}
      set dropped_end 1
    } elseif {$internal && $option eq "-through"} {
      set words [lrange $words 0 end-1]
      set dropped_end 1
    } elseif {$internal} {
      return ""
    } else {
      lappend words [objects_text $kinds]
      if {$option in {-from -to -through} && [dict exists $kinds ports]} {
        set kept_end 1
      }
    }
    set option ""
  }
  if {$dropped_end && !$kept_end} {
    return ""
  }
  if {$reference ne ""} {
    set clock [lindex [dict get [collect_objects_of $arguments -clock] clocks] 0]
    if {"-min" ni $arguments && "-max" ni $arguments} {
      error "handoff: a port delay against $reference names neither -min nor -max"
    }
    set late [expr {"-max" in $arguments}]
    set delay_index [lsearch -regexp $words {^-?[0-9.]+$}]
    set delay [lindex $words $delay_index]
    # The timer takes the late arrival at the reference pin for -max and the
    # early one for -min, on inputs and outputs alike
    set arrival [clock_arrival $reference $clock [expr {$late ? "max" : "min"}]]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + $arrival}]
    } else {
      set delay [expr {$delay - $arrival}]
    }
    set words [lreplace $words $delay_index $delay_index [format %.4f $delay]]
  }
  return [join $words]
}

proc collect_objects_of {arguments option} {
  set kinds {}
  collect_objects [lindex $arguments [expr {[lsearch -exact $arguments $option] + 1}]] kinds
  return $kinds
}

set sandbox [interp create]
foreach kind {ports clocks pins cells nets} {
  $sandbox eval [list proc get_$kind {args} "return \[list $kind {*}\[lsearch -all -inline -not \$args -*\]\]"]
}
$sandbox eval {
  proc current_design {args} {}
}
foreach command {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_latency set_clock_transition set_clock_groups set_driving_cell set_load
  set_input_transition set_case_analysis set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path
  set_timing_derate set_disable_timing set_max_transition set_max_capacitance set_max_fanout
} {
  $sandbox alias $command record_command $command
}
set wrapper_lines {}
proc record_command {command args} {
  global wrapper_lines
  # Disabled arcs are inside the model
  if {$command eq "set_disable_timing"} {
    return
  }
  set line [wrapper_command $command $args]
  if {$line ne ""} {
    lappend wrapper_lines $line
  }
}

set applied_sdc $view_dir/sdc/${design_name}_${mode}_$corner.sdc.new
set channel [open $applied_sdc]
$sandbox eval [read $channel]
close $channel
interp delete $sandbox

set channel [open $view_dir/reference/ports_${mode}_$corner.sdc w]
puts $channel "# Port constraints of $design_name in $mode mode at the $corner corner, from sdc/[file tail [file rootname $applied_sdc]]"
puts $channel [join $wrapper_lines \n]
close $channel
puts "handoff: [llength $wrapper_lines] port constraints in $view_dir/reference/ports_${mode}_$corner.sdc"

# Renamed last, since make takes it as the sign that this session ended
file rename -force $applied_sdc [file rootname $applied_sdc]
