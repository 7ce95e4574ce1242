# ============================================================================
# synth.tcl  Yosys synthesis of the flat block
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
yosys -import

file mkdir $build_dir $report_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -lib $lib
}

read_slang --top $design_name {*}[lsort [glob $rtl_dir/*.sv]]
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders map to a parallel-prefix carry network; the stock ripple chain is far
# too slow for the 64-bit time arithmetic at the slow corner
synth -top $design_name -flatten -run :fine
synth -top $design_name -flatten -noabc -extra-map +/choices/han-carlson.v -run fine:check

chformal -remove
delete t:\$print

# Name every flop after the register it holds, so scan, crossings and
# equivalence can find it
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Registers that share an enable get one clock gate instead of a hold
# multiplexer each; the scan step ties the gates' test enables to scan_en
clockgate -pos {*}$clock_gate_cell -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_registers

set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

# Yosys fills {D} only in its own scripts, so the period goes into a copy.
# Sizing runs without the Liberty wire loads: their 100k table put ABC's
# critical path at 1,735 ns, which made every delay target unreachable and
# left the sizing to area alone. The mapper runs without the delay bias of
# the area script, under which area recovery turned the parallel-prefix
# adders into ripple chains (runs/synthesis.rst, tests/adder).
set channel [open [file join [file dirname [info script]] abc_delay.script]]
set abc_script [string map [list "{D}" $clock_period_ps] [read $channel]]
close $channel
set abc_script_file $build_dir/abc_delay.script
set channel [open $abc_script_file w]
puts -nonewline $channel $abc_script
close $channel

abc -liberty $cell_lib_slow {*}$dont_use_args -D $clock_period_ps \
  -constr $constraint_file -script $abc_script_file

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.rpt check -assert
set stat_args [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
