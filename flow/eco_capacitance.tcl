# ============================================================================
# eco_capacitance.tcl  Load repair of the last ECO round's drivers
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_procs.tcl]

read_db $::env(CAP_INPUT)
set block [ord::get_db_block]
set_thread_count $eco_threads

# Slow corner, functional mode, on the last round's extraction
set ::clock_tree_built 1
define_corners slow
foreach lib [dict get $eco_corner_libs slow] {
  read_liberty -corner slow $lib
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_spef -corner slow $::env(CAP_PARASITICS)_slow.spef
tee -variable sdc_log [list read_sdc $project_root/constraints/spey_gw_func.sdc]
if {[regexp {WARNING STA-(?!1062)} $sdc_log]} {
  error "eco_capacitance: the func constraints name objects that do not exist"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Clock nets and their cells keep their state
foreach net [sta::find_all_clk_nets] {
  $net setDoNotTouch 1
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# repair_design leaves the last few drivers over their capacitance limit on the
# extracted wires as they are (release 2.0: a gate list's A_DOUT[31] at 139 fF
# against 64, and a sg13g2_buf_1 at 314 fF against 300). A macro output gets
# a buffer next to it that drives the net's loads, and a cell takes the next
# stronger master of its function.
proc stronger_master {master} {
  global dont_use_cells
  if {![regexp {^(.+)_(\d+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $lib]/${stem}_*] {
      set name [get_name $cell]
      if {![regexp "^${stem}_(\\d+)\$" $name -> other]} continue
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && $other > $drive && ($best eq "" || $other < $best_drive)} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

tee -quiet -variable cap_log {report_check_types -max_capacitance -violators}
set buffered 0
set resized 0
foreach line [split $cap_log "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_capacitance: the report names $inst_name, which the block does not hold"
  }
  set iterm [$inst findITerm $pin_name]
  if {![$iterm isOutputSignal]} continue
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name eco_macro_load_$buffered
    incr buffered
  } else {
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      error "eco_capacitance: no stronger master for $inst_name ([[$inst getMaster] getName])"
    }
    replace_cell $inst_name $master
    incr resized
  }
}
puts "eco_capacitance: $buffered macro outputs buffered, $resized drivers resized"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
legalize_only $changed

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net isDoNotTouch]} {
      error "eco_capacitance: [$inst getName] changed on clock net [$net getName]"
    }
    dict set touched [$net getName] $net
  }
}
puts "eco_capacitance: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
route_touched $touched eco_capacitance

write_db $::env(CAP_OUTPUT)
