# ============================================================================
# handoff_model.tcl  Timing model of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_read.tcl]

# Without port drivers (see spey_gw_common.sdc). The arcs are scalar, so each
# input takes the slew that the sign-off driver gives at its pin.
set ::clock_tree_built 1
set ::timing_model_session 1
read_sdc $project_root/constraints/spey_gw_$mode.sdc
source $view_dir/reference/slews_${mode}_$corner.tcl

# write_timing_model turns a generated clock on an output port into an arc
# from the port to itself. Without lane_tx_fwd_clk the port gets its arcs
# from the clock that reaches it, and the chip declares the forwarded clock
# on that pin.
if {[llength [get_clocks -quiet lane_tx_fwd_clk]]} {
  delete_generated_clock [get_clocks lane_tx_fwd_clk]
}
read_spef $view_dir/${design_name}_$corner.spef

set model_file $view_dir/${design_name}_${mode}_$corner.lib
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $model_file.new

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# A clock that passes through the block becomes two clock-to-output arcs,
# one for each edge of the clock that reaches lane_tx_fwd_clk (lane_tx_clk,
# or scan_clk in shift), and each also holds the opposite output edge half a
# period later. A clock traced through them takes the wrong edge, so they
# become one positive-unate combinational arc: the rise of the rising-edge
# arc and the fall of the falling-edge arc.
set channel [open $model_file.new]
set model [read $channel]
close $channel

set pin_pattern {(\n    pin\("lane_tx_fwd_clk"\) \{\n.*?\n    \})\n}
if {![regexp $pin_pattern $model -> pin_group]} {
  error "handoff: no lane_tx_fwd_clk pin in the model"
}
set sources [lsort -unique [regexp -all -inline {related_pin : "[^"]+"} $pin_group]]
if {[llength $sources] != 1} {
  error "handoff: lane_tx_fwd_clk has arcs from [llength $sources] pins, wanted one"
}
regexp {"([^"]+)"} [lindex $sources 0] -> source

proc arc_table {group source edge table} {
  set arc_pattern "timing\\(\\) \\{\\s*related_pin : \"$source\";\\s*timing_type : ${edge}_edge;(.*?)\\n      \\}"
  if {![regexp $arc_pattern $group -> body]} {
    error "handoff: lane_tx_fwd_clk has no $edge-edge arc from $source"
  }
  if {![regexp "(\\n        ${table}\\(\[^)\]*\\) \\{\[^\}\]*\\})" $body -> found]} {
    error "handoff: the $edge-edge arc of lane_tx_fwd_clk has no $table"
  }
  return $found
}
set arc "\n      timing() {\n        related_pin : \"$source\";\n        timing_sense : positive_unate;\n        timing_type : combinational;"
append arc [arc_table $pin_group $source rising cell_rise] [arc_table $pin_group $source rising rise_transition]
append arc [arc_table $pin_group $source falling cell_fall] [arc_table $pin_group $source falling fall_transition]
append arc "\n      \}"
regexp {^(.*?capacitance : [0-9.]+;)} $pin_group -> pin_head
set model [string map [list $pin_group "$pin_head$arc\n    \}"] $model]

set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
file delete $model_file.new
puts "handoff: $model_file"
