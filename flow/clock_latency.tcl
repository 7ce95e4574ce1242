# ============================================================================
# clock_latency.tcl  Clock arrivals of one estimate held for another
# ============================================================================
#
# The global-route estimate times clock nets with the per-layer values that
# were fitted to signal nets and puts the core tree about 0.7 ns late on the
# mean (runs/parasitics.rst, section 6), while the placement estimate of
# clock nets (set_wire_rc -clock) matches the extraction. These procedures
# record every sink's clock arrival on the placement estimate and then hold
# the clocks ideal with those arrivals as pin latencies, so that setup repair
# on global routes times signal nets on their routes against the clock tree
# as it will be built.

# Sink clock pins of the named clocks: registers, latches, clock gates and
# macros, each with its clock
proc clock_sink_pins {clocks} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name=~sg13g2_*lgcp_*"] {
    lappend pins [get_pins -of_objects $cell -filter "direction==input && name==CLK"]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  set sinks {}
  foreach pin [lsort -unique [lmap pin $pins { get_full_name $pin }]] {
    set pin_clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
    foreach clock $clocks {
      if {$clock in $pin_clocks} {
        lappend sinks [list $pin $clock]
      }
    }
  }
  return $sinks
}

# Late and early arrival at each sink on the current estimate
proc record_clock_arrivals {clocks} {
  set arrivals {}
  foreach sink [clock_sink_pins $clocks] {
    lassign $sink name clock
    set pin [get_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
      continue
    }
    lappend arrivals [list $name $clock $late $early]
  }
  if {![llength $arrivals]} {
    error "clock_latency: no sink of $clocks has a clock arrival"
  }
  return $arrivals
}

# The clocks ideal, each sink at its recorded arrival
proc hold_clock_arrivals {clocks arrivals} {
  foreach clock $clocks {
    unset_propagated_clock [get_clocks $clock]
  }
  foreach entry $arrivals {
    lassign $entry name clock late early
    set pin [get_pins $name]
    set_clock_latency -clock [get_clocks $clock] -max $late $pin
    set_clock_latency -clock [get_clocks $clock] -min $early $pin
  }
}

# Largest difference (ns) between the recorded late arrival and the launch
# clock latency that timing reports from a sample of the sinks, and the
# number of sinks read. The pin arrival property does not show pin latencies
# of ideal clocks, so the launch path's "clock network delay (ideal)" is
# read. A sink with no path from it is passed over; fewer than half of the
# sample read counts as a failure in the caller.
proc held_latency_error {arrivals samples} {
  set step [expr {max(1, [llength $arrivals] / $samples)}]
  set worst 0.0
  set worst_pin ""
  set read 0
  for {set index 0} {$index < [llength $arrivals]} {incr index $step} {
    lassign [lindex $arrivals $index] name clock late early
    # A clock gate's or a macro's clock pin is no startpoint (STA-0511)
    if {[catch {tee -quiet -variable text [list report_checks -from [get_pins $name] -path_delay max -format full_clock -digits 4]}]} {
      continue
    }
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(ideal\)} $text -> latency]} {
      continue
    }
    incr read
    set error [expr {abs($latency - $late)}]
    if {$error >= $worst} {
      set worst $error
      set worst_pin "$name recorded $late reported $latency"
    }
  }
  return [list $worst $read $worst_pin]
}

# Propagated clocks again, with the pin latencies removed
proc release_clock_arrivals {clocks arrivals} {
  foreach entry $arrivals {
    lassign $entry name clock late early
    unset_clock_latency -clock [get_clocks $clock] [get_pins $name]
  }
  foreach clock $clocks {
    set_propagated_clock [get_clocks $clock]
  }
}

proc clock_arrival_summary {label arrivals} {
  set lates [lmap entry $arrivals { lindex $entry 2 }]
  set sorted [lsort -real $lates]
  puts [format "clock_latency: %s sinks %d earliest %.3f mean %.3f latest %.3f ns" $label [llength $sorted] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

# A recorded list that does not parse stops the caller
proc check_clock_arrivals {arrivals clocks} {
  if {![llength $arrivals]} {
    error "clock_latency: the recorded list is empty"
  }
  foreach entry $arrivals {
    if {[llength $entry] != 4 || [lindex $entry 1] ni $clocks
        || ![string is double -strict [lindex $entry 2]] || ![string is double -strict [lindex $entry 3]]} {
      error "clock_latency: unparsed entry '$entry'"
    }
  }
}
