# ============================================================================
# port_figures.tcl  Worst slack from and to each block port
# ============================================================================

# The worst setup or hold slack of the paths that start at an input or end
# at an output, with its span: for an input the data delay from the pin and
# the capture clock's latency, for an output the arrival at the pin. A path
# that ends in a path delay exception is marked, since no clock check of a
# model can carry it.
proc worst_port_slack {direction port path_delay} {
  set worst {- -}
  foreach path_end [find_timing_paths -$direction $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[lindex $worst 0] ne "-" && $slack >= [lindex $worst 0]} continue
    if {$direction eq "from"} {
      set start [lindex [get_property $path_end points] 0]
      set span [expr {([$path_end data_arrival_time] - [$start arrival] + [$path_end target_clk_delay]) * 1e9}]
    } else {
      set span [expr {[$path_end data_arrival_time] * 1e9}]
    }
    set worst [list [format %.4f $slack] [format %.4f $span]]
    if {[$path_end is_path_delay]} {
      lset worst 1 delay
    }
  }
  return $worst
}

# One line a port; "-" where no constrained path exists
proc write_port_figures {file_name ports} {
  set channel [open $file_name w]
  puts $channel [format "%-24s %-4s %10s %10s %10s %10s" port side setup_ns hold_ns setup_span hold_span]
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set from_to from
      set side in
    } else {
      set from_to to
      set side out
    }
    lassign [worst_port_slack $from_to $object max] setup setup_span
    lassign [worst_port_slack $from_to $object min] hold hold_span
    puts $channel [format "%-24s %-4s %10s %10s %10s %10s" $port $side $setup $hold $setup_span $hold_span]
  }
  close $channel
}
