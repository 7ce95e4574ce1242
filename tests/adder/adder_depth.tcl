# ============================================================================
# adder_depth.tcl  Synthesis of the adder test as the flow maps
# ============================================================================

source [file join [file dirname [info script]] .. .. flow config.tcl]
yosys -import

set source $::env(ADDER_SOURCE)
set out    $::env(ADDER_OUT)

read_liberty -lib $cell_lib_slow
read_slang --top adder_depth $source
synth -top adder_depth -flatten -run :fine
synth -top adder_depth -flatten -noabc -extra-map +/choices/han-carlson.v -run fine:check
dfflibmap -liberty $cell_lib_slow
opt

set constraint_file $out.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set channel [open [file join $project_root flow abc_delay.script]]
set abc_script [string map [list "{D}" $clock_period_ps] [read $channel]]
close $channel
set channel [open $out.abc w]
puts -nonewline $channel $abc_script
close $channel

abc -liberty $cell_lib_slow -D $clock_period_ps -constr $constraint_file -script $out.abc
opt_clean -purge
write_verilog -noattr $out.v
