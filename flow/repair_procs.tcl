# ============================================================================
# repair_procs.tcl  Shared repair steps
# ============================================================================

# Electrical repair at the slow corner with the margins of config.tcl. The
# clock ports' nets are left to the clock trees, which would otherwise start
# behind long-wire buffers (scan_clk gained 2.2 ns from two of them).
proc repair_electrical {} {
  set clock_port_nets {}
  foreach port {core_clk ctrl_clk lane_tx_clk lane_rx_clk rmii_clk scan_clk} {
    lappend clock_port_nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  }
  set_dont_touch $clock_port_nets
  repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin \
    -max_wire_length $::max_wire_length
  unset_dont_touch $clock_port_nets
}

# Setup repair strings single-load buffers in series on short nets, where
# each one only adds delay. Every rebuffer cell whose input net has no other
# load and whose driver is another buffer within chain_distance is removed,
# so one buffer of each chain stays. Only setup repair's own rebuffer cells
# are candidates, so clock, hold and port buffers stay, and the list is never
# empty when passed, because remove_buffers without names strips every
# buffer, the clock trees too.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::chain_distance * $dbu}]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads != 1 || [llength [$net getBTerms]] || $driver eq ""} {
      continue
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x1 y1
    lassign [$driver getLocation] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) <= $limit} {
      lappend chained [$inst getName]
    }
  }
  puts "repair: [llength $chained] chained buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
