set design $::env(DESIGN)
source flow/platform.tcl
source flow/$design.tcl
set output_dir $build_dir/$design
set report_dir $output_dir/reports

# the kit's Liberty declares timing groups on output pins, which the timer ignores
suppress_message STA 1212

# hardened partitions by the views that their own flow writes
proc block_lef {name} {
  return $::build_dir/$name/views/$name.lef
}
proc block_liberty {name corner} {
  return $::build_dir/$name/views/${name}_$corner.lib
}

proc read_libraries {{corner SS}} {
  foreach vt {RVT LVT SLVT} {
    foreach file [cell_liberty $corner $vt] {
      read_liberty $file
    }
  }
  foreach name $::macro_masters {
    read_liberty [macro_liberty $name]
  }
  foreach name $::synth_blackboxes {
    read_liberty [block_liberty $name $corner]
  }
}

proc read_physical {} {
  read_lef $::technology_lef
  foreach vt {RVT LVT SLVT} {
    read_lef [cell_lef $vt]
  }
  foreach name $::macro_masters {
    read_lef [macro_lef $name]
  }
  foreach name $::synth_blackboxes {
    read_lef [block_lef $name]
  }
}

proc load_checkpoint {stage} {
  read_libraries
  read_db $::output_dir/$stage.odb
  read_constraints
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, in one session.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach file [cell_liberty $kit_corner $vt] {
        read_liberty -corner $corner $file
      }
    }
    foreach name $::macro_masters {
      read_liberty -corner $corner [macro_liberty $name]
    }
    foreach name $::synth_blackboxes {
      read_liberty -corner $corner [block_liberty $name $kit_corner]
    }
  }
}

# The constraints pick the register that port delays count from, among the
# registers nearest the mean clock arrival, when they are read. A stage
# therefore estimates its wires first (the script in parasitics): picked on
# bare pins, the register sat 16 ps earlier than the one that sign-off picks
# on the routed partition, and every ctrl_ input path was repaired 16 ps
# short (runs/partition-eco.rst).
proc load_clocked_checkpoint {stage {parasitics {}}} {
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $::output_dir/$stage.odb
  source $::platform_dir/setRC.tcl
  uplevel #0 $parasitics
  read_constraints
  set_propagated_clock [all_clocks]
}

# Reads the functional constraints and stops on any name that matches
# nothing, and on any endpoint, input or output that they leave untimed.
# Constant ports, endpoints that a set_max_delay bounds, and scan pins that
# are not stitched yet are let pass. A partition's scan outputs have no arc
# in its timing model until its chains are stitched.
proc read_constraints {} {
  set sdc [repair_constraints]
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|STA-\d+).*$} $messages line]} {
    error "$sdc: $line"
  }
  source $::platform_dir/setRC.tcl
  set untimed {}
  foreach finding [sta::check_timing_cmd 1 1 0 1 1 1 1] {
    foreach name [lrange $finding 1 end] {
      set port [[sta::top_instance] find_pin $name]
      if {$port ne "NULL" && [sta::pin_sim_logic_value $port] in {0 1}} continue
      if {$name in $::timing_exempt_ports} continue
      if {[string match */SI $name] && [[sta::find_pin $name] net] eq "NULL"} continue
      if {[string match scan_out* $name] && [driven_by_partition $name]} continue
      if {$port eq "NULL" && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} continue
      lappend untimed "[lindex $finding 0] $name"
    }
  }
  if {[llength $untimed]} {
    error "$sdc leaves [llength $untimed] items untimed, for example [lrange $untimed 0 4]"
  }
}

# The functional constraints, except that the inputs in shift_hold_inputs
# get their hold timed from a zero input delay, as shift mode times them,
# in place of the functional hold exception: test mode bypasses the reset
# synchronizers, and their first stage's hold would otherwise be repaired
# in no mode at all.
proc repair_constraints {} {
  set sdc constraints/$::design.func.sdc
  if {![info exists ::shift_hold_inputs] || ![llength $::shift_hold_inputs]} {
    return $sdc
  }
  set stream [open $sdc]
  set constraints [read $stream]
  close $stream
  foreach {port clock_words} $::shift_hold_inputs {
    set pattern "^set_false_path -hold -from \\\[get_ports $port\\\]\$"
    if {[regsub -all -line $pattern $constraints "" constraints] != 1} {
      error "$sdc: no hold exception on $port"
    }
    append constraints "\nset_input_delay {*}\$$clock_words -min 0 \[get_ports $port\]\n"
  }
  set repair_sdc $::output_dir/repair.sdc
  file mkdir $::output_dir
  set stream [open $repair_sdc w]
  puts $stream "# written by flow/load.tcl from $sdc"
  puts -nonewline $stream $constraints
  close $stream
  return $repair_sdc
}

# true when the port's driver, past any port buffers, is a partition pin
proc driven_by_partition {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master in $::synth_blackboxes} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# the cells that repair leaves alone in the layout stages
proc set_layout_dont_use {} {
  set_dont_use $::dont_use
  unset_dont_use [get_lib_cells [lmap name $::scan_flop_sizes { string cat */ $name }]]
}

proc write_checkpoint {stage} {
  write_db $::output_dir/$stage.odb
}

# cell count and area without taps, threshold voltage mix, slack at the slow corner
proc report_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set by_vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr by_vt $vt
    }
  }
  set lines [list \
    "stage $stage" \
    "cells $cells" \
    [format "cell_area_um2 %.1f" $area] \
    [format "lvt_pct %.1f" [expr {100.0 * [dict get $by_vt L] / $cells}]] \
    [format "slvt_pct %.1f" [expr {100.0 * [dict get $by_vt SL] / $cells}]] \
    [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  set output [open $::report_dir/${stage}_summary.txt w]
  puts $output [join $lines \n]
  close $output
  puts [join $lines ", "]
}
