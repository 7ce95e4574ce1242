# ============================================================================
# clock_skew.tcl  Core branch balance on the routed clock tree
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

read_db $::env(SKEW_INPUT)
set_thread_count $route_threads
set database [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $report_dir

define_corners slow
read_liberty -corner slow $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
# ctrl_clk is generated at its own port, so with propagated clocks the timer
# notes that no path leads there from core_clk (STA-1062); that is expected
tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
  error "clock_skew: the functional constraints name objects that do not exist"
}
source $rc_script

# ctrl_clk follows the core tree's mean insertion (flow/cts.tcl), so it is
# delayed by as much as the chains below move the core mean. Both means are
# taken on placement estimates before and after the chains, which see a chain
# as the extraction does.
proc mean_insertion {clock} {
  dict get [lindex [::clock_arrival::measure $clock] 2] slow
}
estimate_parasitics -placement
set core_estimate [mean_insertion core_clk]
set ctrl_estimate [mean_insertion ctrl_clk]
read_spef -corner slow $::env(SKEW_PARASITICS)_slow.spef

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree stage balances on placement estimates, which do not see the wires
# that run round the central SRAMs, so on the extraction the core sinks spread
# wider than its window (runs/clock_tree.rst, section 16). The same top-down
# balance runs once more on the extraction of the routed tree, and each
# chain's buffers are placed beside the pin that it drives.
set trunk_index 0
while {[$block findNet clock_trunk_net_[expr {$trunk_index + 1}]] ne "NULL"} {
  incr trunk_index
}
set root [$block findNet clock_trunk_net_$trunk_index]
set before [dict get [subtree_spans [sink_arrivals core_clk] $root] ""]
global_route -start_incremental
set added [balance_domain core_clk $root [expr {$clock_skew_window * 1e-9}] \
  [expr {$clock_skew_step_ns * 1e-9}] [expr {$clock_skew_step_max_ns * 1e-9}] routed]

# A chain that takes the input of a tree buffer starts with a buffer of the
# same size, so that the net ahead keeps its load and its gate area: behind
# sg13g2_buf_2 the level-0 net of the core tree broke the antenna ratio
# (runs/release_2_1.rst)
foreach inst [$block getInsts] {
  if {![regexp {^clock_balance_core_clk_routed_\d+_0$} [$inst getName]]} continue
  set last $inst
  while {1} {
    set next ""
    foreach iterm [[[$last findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_balance_core_clk_routed_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    set last $next
  }
  foreach iterm [[[$last findITerm X] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]] && $master ne [$inst getMaster]} {
      puts "clock_skew: [$inst getName] takes [$master getName] ahead of [[$iterm getInst] getName]"
      $inst swapMaster $master
    }
  }
}

# ctrl_clk chain: delay cells while a whole one still fits, then buffers
estimate_parasitics -placement
set ctrl_target [expr {$ctrl_estimate + [mean_insertion core_clk] - $core_estimate}]
set ctrl_input [[$block findInst u_ctrl_clock_mux.u_cell] findITerm A0]
set ctrl_mean $ctrl_estimate
set ctrl_length 0
while {$ctrl_target - $ctrl_mean > $ctrl_balance_ns * 0.5e-9 && $ctrl_length < 20} {
  set master $ctrl_delay_buffer
  if {$ctrl_target - $ctrl_mean < $ctrl_delay_step_ns * 1e-9} {
    set master $ctrl_fine_buffer
  }
  insert_chain [$ctrl_input getNet] $master [list [centre $ctrl_input]] ctrl_skew_[incr ctrl_length] [list $ctrl_input]
  estimate_parasitics -placement
  set ctrl_mean [mean_insertion ctrl_clk]
}
puts [format "clock_skew: core mean insertion %.3f ns later on placement estimates, ctrl_clk %.3f ns later with %d chain cells" \
  [expr {($ctrl_target - $ctrl_estimate) * 1e9}] [expr {($ctrl_mean - $ctrl_estimate) * 1e9}] $ctrl_length]

# New buffers and the nets that they split
set chain_buffers {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_balance_core_clk_routed_* [$inst getName]] || [string match ctrl_skew_* [$inst getName]]} {
    lappend chain_buffers $inst
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      dict set touched [$net getName] $net
    }
  }
}

# Only the new buffers move in the legalization
if {[llength $chain_buffers]} {
  legalize_only $chain_buffers
}
route_touched $touched clock_skew

lassign $before earliest latest sink_count
puts [format "clock_skew: %d core sinks from %.3f to %.3f ns on the extraction, %d chain buffers" \
  $sink_count [expr {$earliest * 1e9}] [expr {$latest * 1e9}] $added]
write_db $::env(SKEW_OUTPUT)
