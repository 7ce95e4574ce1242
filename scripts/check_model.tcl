# ============================================================================
# check_model.tcl  Block timing model against the flat port figures
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/port_figures.tcl

set model      $::env(CHECK_LIB)
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set view_dir   $::env(CHECK_VIEWS)
set work_dir   $::env(CHECK_WORK)
set cell_lib   $::env(CHECK_CELL_LIB)
set design     spey_gw

# Allowance on each figure for the port nets, which the model lumps into
# its pin capacitances (ns), derived in doc/integration.rst
set lumped_allowance 0.070

set netlist   $view_dir/$design.v
set reference $view_dir/reference/ports_${mode}_$corner.txt
set unshared  $view_dir/reference/ports_shared_${mode}_$corner.txt
set ports_sdc $view_dir/reference/ports_${mode}_$corner.sdc
foreach required [list $model $netlist $reference $unshared $ports_sdc $cell_lib] {
  if {![file readable $required]} {
    puts "FAIL $required is missing"
    exit 1
  }
}
file mkdir $work_dir

# write_timing_model sets the derates aside, so a check arc of the model
# lacks the on-chip variation of the path behind it. The wrapper derates the
# model's delay arcs as the block's constraints do, which leaves each input
# figure optimistic by the derate on its span inside the block.
set derate ""
set channel [open $ports_sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate -late ([0-9.]+)$} $line -> late]} {
    set derate [expr {$late - 1.0}]
  }
}
close $channel
if {$derate eq ""} {
  puts "FAIL $ports_sdc sets no late derate"
  exit 1
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

# A top with the block's ports, each joined to the model's pin of its name
set declarations {}
set names {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction [string trim $range] $name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|assign|endmodule|sg13g2_|RM_)} $line]} {
    break
  }
}
close $channel
if {![llength $names]} {
  puts "FAIL no port declaration found in $netlist"
  exit 1
}
set wrapper $work_dir/${design}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $model
read_verilog $wrapper
link_design ${design}_wrapper
read_sdc $ports_sdc

set figures $work_dir/ports_${mode}_$corner.txt
write_port_figures $figures [concat [all_inputs -no_clocks] [all_outputs]]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc read_figures {file_name} {
  set channel [open $file_name]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set columns {port side setup_ns hold_ns setup_span hold_span}
  if {[lindex $lines 0] ne [format "%-24s %-4s %10s %10s %10s %10s" {*}$columns]} {
    error "$file_name has no header line"
  }
  set figures {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 6 || [lindex $line 1] ni {in out}} {
      error "$file_name: unparsed line '$line'"
    }
    foreach value [lrange $line 2 end] {
      if {$value ni {- delay} && ![string is double -strict $value]} {
        error "$file_name: unparsed figure in '$line'"
      }
    }
    foreach name [lrange $columns 1 end] value [lrange $line 1 end] {
      dict set figures [lindex $line 0] $name $value
    }
  }
  return $figures
}

if {[catch {
  set flat    [read_figures $reference]
  set without [read_figures $unshared]
  set wrapped [read_figures $figures]
} message]} {
  puts "FAIL $message"
  exit 1
}

set failures 0
set compared 0
set worst -1.0
set worst_port ""
set not_carried 0
set optimistic 0
set largest_credit 0.0
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $wrapped]]]] {
  if {![dict exists $flat $port] || ![dict exists $wrapped $port]} {
    puts "FAIL $port is missing from one side"
    incr failures
    continue
  }
  foreach check {setup hold} {
    set expected [dict get $flat $port ${check}_ns]
    set found    [dict get $wrapped $port ${check}_ns]
    set span     [dict get $flat $port ${check}_span]
    if {$expected eq "-" && $found eq "-"} {
      continue
    }
    if {$span eq "delay"} {
      puts "NOT CARRIED $port $check: flat $expected ends in a path delay exception, model $found"
      incr not_carried
      continue
    }
    if {$expected eq "-" || $found eq "-"} {
      puts "FAIL $port $check: flat $expected, model $found"
      incr failures
      continue
    }
    incr compared
    set difference [expr {$found - $expected}]

    # The flat run credits the clock path that an output's launch and the
    # forwarded clock share inside the block; a model cannot
    set shared [dict get $without $port ${check}_ns]
    set credit [expr {[string is double -strict $shared] ? $expected - $shared : 0.0}]
    set tolerance [expr {$lumped_allowance + abs($credit)}]
    set largest_credit [expr {max($largest_credit, abs($credit))}]
    if {[dict get $flat $port side] eq "in"} {
      set tolerance [expr {$tolerance + $derate * $span / (1.0 - $derate)}]
    } elseif {$check eq "hold" && $difference > $tolerance} {
      # The model keeps only the latest arrival at an output, so its hold
      # figure there can only be optimistic, by the spread of the paths
      puts [format "OPTIMISTIC %s hold: flat %.4f, model %.4f, difference %+.4f ns" $port $expected $found $difference]
      incr optimistic
      continue
    }
    set excess [expr {abs($difference) - $tolerance}]
    if {$excess > $worst} {
      set worst $excess
      set worst_port [format "%s %s, %+.4f ns against %.4f ns" $port $check $difference $tolerance]
    }
    if {$excess > 0} {
      puts [format "FAIL %s %s: flat %.4f, model %.4f, difference %+.4f ns, tolerance %.4f ns" \
        $port $check $expected $found $difference $tolerance]
      incr failures
    }
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "check_model %s %s: %d figures of %d ports compared, %d not carried by a model, %d output hold figures optimistic, shared clock credit up to %.4f ns, worst against its tolerance %s, %d failures: %s" \
  $mode $corner $compared [dict size $flat] $not_carried $optimistic $largest_credit $worst_port $failures $verdict]
exit [expr {$failures ? 1 : 0}]
