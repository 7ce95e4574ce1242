# ============================================================================
# adder_depth_sta.tcl  Cells and arrival on the sum's top bit
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]

read_liberty $cell_lib_slow
read_verilog $::env(ADDER_OUT).v
link_design adder_depth
create_clock -period [expr {$clock_period_ps / 1000.0}] [get_ports clk]
set_load 0.005 [all_outputs]

set flop [get_cells -of_objects [get_pins -of_objects [get_nets {sum[32]}] -filter "direction == output"]]
set data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
set path [find_timing_paths -path_delay max -to $data]
set cells 0
set arrival 0.0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    incr cells
  }
  set arrival [get_property $point arrival]
}
# The launching flop's Q is one of the outputs counted
puts [format "adder_depth: %d cells after the launching flop, arrival %.3f ns" \
  [expr {$cells - 1}] $arrival]
