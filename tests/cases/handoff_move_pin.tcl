# ============================================================================
# handoff_move_pin.tcl  Abstract with core_clk moved along its edge
# ============================================================================

# tclsh tests/cases/handoff_move_pin.tcl GOOD.lef BAD.lef
lassign $argv good_lef bad_lef
set channel [open $good_lef]
set text [read $channel]
close $channel

# core_clk moves 100 um east along the north edge, on its own layer
set pattern {PIN core_clk\s.*?RECT\s+(\S+)\s+\S+\s+(\S+)\s}
if {![regexp -indices $pattern $text -> x_min_at x_max_at]} {
  error "no core_clk pin in $good_lef"
}
set x_min [string range $text {*}$x_min_at]
set x_max [string range $text {*}$x_max_at]
set moved [string replace $text {*}$x_max_at [format %.2f [expr {$x_max + 100}]]]
set moved [string replace $moved {*}$x_min_at [format %.2f [expr {$x_min + 100}]]]

set channel [open $bad_lef w]
puts -nonewline $channel $moved
close $channel
puts "handoff_move_pin: core_clk from x = $x_min to [format %.2f [expr {$x_min + 100}]] um"
