# OpenROAD's hierarchical link is not used: it found one instance of four.
if {[info commands ord::get_db] ne ""} {
  error "run flat timing in sta, not in openroad"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting BUILD build]
set top [setting TOP_NAME fsync]
set partition [setting PARTITION_NAME fsync_subcarrier]
set top_netlist [setting FLAT_TOP_NETLIST $build_dir/$top/final.v]
set top_spef [setting FLAT_TOP_SPEF $build_dir/$top/final.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST $build_dir/$partition/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF $build_dir/$partition/final.spef]
set view_dir [setting FLAT_VIEWS $build_dir/$partition/views]
set out_dir [setting FLAT_OUT $build_dir/$top/flat_timing]
set corners [setting FLAT_CORNERS {SS FF TT}]
set modes [setting FLAT_MODES {func shift}]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set threads [setting THREADS 4]

proc read_figures {file} {
  set figures {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line ne ""} {
      dict set figures {*}$line
    }
  }
  close $stream
  return $figures
}

# Two sessions for each corner and mode, one after the other. The first times
# the top on the partition's timing views, as sign-off does, and writes the
# constraints as it read them. Their port delays then count from the same
# register as sign-off's, the one nearest the mean arrival of the top's own
# registers. The second times the top with every partition instance expanded
# under those constraints. A session holds one corner because a latency with
# several loaded mixes them, and one mode because the reference pins of port
# delays can be neither replaced nor removed once set.
if {![info exists ::env(FLAT_SESSION)]} {
  file mkdir $out_dir
  set needed [list $top_netlist $partition_netlist $top_spef $partition_spef]
  foreach corner $corners {
    lappend needed $view_dir/${partition}_$corner.lib
  }
  foreach mode $modes {
    lappend needed constraints/$top.$mode.sdc
  }
  set missing {}
  foreach file $needed {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    puts "FAIL missing [join $missing {, }]"
    puts "flat timing: not run"
    exit 1
  }

  # With the clock gates' test enable held at 1 in shift mode, the timer
  # passes only the falling clock edge through a kit clock gate whose
  # falling-edge arc carries a condition, so every gated register loses its
  # rising edge. Run-time copies of the sequential libraries drop that
  # condition, as sign-off's own copies do.
  source flow/platform.tcl
  file mkdir $out_dir/liberty
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach file [cell_liberty $corner $vt] {
        if {![string match *_SEQ_* [file tail $file]]} continue
        set stream [open $file]
        set lines [split [read $stream] \n]
        close $stream
        set kept {}
        set dropped 0
        foreach line $lines {
          if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string trim [lindex $kept end]] eq "timing_type : combinational_fall;"} {
            incr dropped
            continue
          }
          lappend kept $line
        }
        if {!$dropped} {
          puts "FAIL no conditional clock gate arc in $file"
          puts "flat timing: not run"
          exit 1
        }
        set stream [open $out_dir/liberty/[file tail $file] w]
        puts -nonewline $stream [join $kept \n]
        close $stream
      }
    }
  }

  proc run_session {corner mode kind} {
    set label ${corner}_${mode}_$kind
    set figures_file $::out_dir/$label.txt
    file delete $figures_file $::out_dir/${label}_ports.txt
    set ::env(FLAT_SESSION) "$corner $mode $kind"
    set start [clock seconds]
    set crashed [catch {exec [info nameofexecutable] -no_init -no_splash -threads $::threads -exit [info script] >& $::out_dir/$label.log}]
    unset ::env(FLAT_SESSION)
    if {![file readable $figures_file]} {
      lappend ::failures "$label did not finish (see $::out_dir/$label.log)"
      return {}
    }
    if {$crashed} {
      lappend ::failures "$label stopped with an error (see $::out_dir/$label.log)"
    }
    set figures [read_figures $figures_file]
    dict set figures minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
    set unannotated [expr {[dict get $figures unannotated] + [dict get $figures partly_annotated]}]
    if {$unannotated > $::unannotated_limit} {
      lappend ::failures "$label $unannotated drivers without full parasitics (at most $::unannotated_limit)"
    }
    if {[dict get $figures unclocked]} {
      lappend ::failures "$label [dict get $figures unclocked] register clock pins without a clock, such as [dict get $figures unclocked_pins]"
    }
    if {[dict get $figures enables_off] != 0} {
      lappend ::failures "$label [dict get $figures enables_off] scan enable pins off the case value of scan_en"
    }
    return $figures
  }

  proc read_ports {file} {
    set slacks {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 3} {
        dict set slacks [lindex $line 0] [lrange $line 1 2]
      } elseif {$line ne ""} {
        lappend ::failures "unparsed line in $file: $line"
      }
    }
    close $stream
    return $slacks
  }

  set failures {}
  set results {}
  foreach corner $corners {
    foreach mode $modes {
      set session ${corner}_$mode
      set models [run_session $corner $mode models]
      if {![dict size $models]} {
        continue
      }
      set flat [run_session $corner $mode flat]
      if {![dict size $flat]} {
        continue
      }
      dict set results $session models $models
      dict set results $session flat $flat
      if {[dict get $flat setup_wns_ps] < 0} {
        lappend failures "$session setup [dict get $flat setup_wns_ps] ps"
      }
      if {[dict get $flat hold_wns_ps] < 0} {
        lappend failures "$session hold [dict get $flat hold_wns_ps] ps"
      }

      # slack at each partition pin, flat against the views
      set on_models [read_ports $out_dir/${session}_models_ports.txt]
      set on_flat [read_ports $out_dir/${session}_flat_ports.txt]
      set compared 0
      dict set results $session setup {}
      dict set results $session hold {}
      dict for {pin slacks} $on_flat {
        if {![dict exists $on_models $pin]} {
          lappend failures "$session $pin has no slack on the views"
          continue
        }
        foreach side {setup hold} index {0 1} {
          set flat_slack [lindex $slacks $index]
          set model_slack [lindex [dict get $on_models $pin] $index]
          if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} continue
          incr compared
          set difference [expr {$flat_slack - $model_slack}]
          set entry [list $difference $pin $flat_slack $model_slack]
          set worst [dict get $results $session $side]
          if {![llength $worst]} {
            set worst [list $entry $entry]
          } elseif {$difference < [lindex $worst 0 0]} {
            lset worst 0 $entry
          } elseif {$difference > [lindex $worst 1 0]} {
            lset worst 1 $entry
          }
          dict set results $session $side $worst
        }
      }
      dict set results $session compared $compared
      if {!$compared} {
        lappend failures "$session no partition pin was compared with the views"
      }
    }
  }

  # figures of every session
  set format "%-9s %9s %11s %9s %11s %9s %9s %10s %11s %7s"
  set lines [list [format $format session "setup ps" "setup TNS" "hold ps" "hold TNS" "views su" "views ho" "enables" unannotated minutes]]
  dict for {session both} $results {
    set flat [dict get $both flat]
    set models [dict get $both models]
    lappend lines [format $format $session \
      [dict get $flat setup_wns_ps] [dict get $flat setup_tns_ps] \
      [dict get $flat hold_wns_ps] [dict get $flat hold_tns_ps] \
      [dict get $models setup_wns_ps] [dict get $models hold_wns_ps] \
      "[dict get $flat enables_held]/[dict get $flat enables_off]" \
      "[dict get $flat unannotated]/[dict get $flat partly_annotated]" \
      [expr {[dict get $flat minutes] + [dict get $models minutes]}]]
  }

  lappend lines "" "worst paths, flat"
  dict for {session both} $results {
    set flat [dict get $both flat]
    foreach side {setup hold} {
      lappend lines [format "%-9s %-5s %9s  %s -> %s" $session $side [dict get $flat ${side}_wns_ps] \
        [dict get $flat ${side}_from] [dict get $flat ${side}_to]]
    }
  }

  lappend lines "" "slack at the partition pins, flat less views"
  dict for {session both} $results {
    foreach side {setup hold} {
      set worst [dict get $both $side]
      if {![llength $worst]} continue
      foreach entry $worst label {lowest highest} {
        lassign $entry difference pin flat_slack model_slack
        lappend lines [format "%-9s %-5s %-7s %9.1f  %s (flat %.1f, views %.1f)" $session $side $label $difference $pin $flat_slack $model_slack]
      }
    }
    lappend lines [format "%-9s %d pin slacks compared" $session [dict get $both compared]]
  }

  # Skew allowed between the clock pins: clock b may reach its pin later
  # than a by the least of the hold slack from a to b and the setup slack
  # from b to a, and earlier by the least of the other two. A clock pair
  # without paths either way bounds nothing.
  lappend lines "" "clock pin skew allowed beyond the constraints' uncertainty, flat (ps)"
  dict for {session both} $results {
    set flat [dict get $both flat]
    set clock_names [dict get $flat clocks]
    foreach a $clock_names {
      foreach b $clock_names {
        if {[string compare $a $b] >= 0} continue
        foreach pair [list "$a $b" "$b $a"] {
          foreach side {setup hold} {
            set key crossing_[join $pair _]_$side
            if {![dict exists $flat $key]} {
              lappend failures "$session no figure $key"
              dict set flat $key none
            }
          }
        }
        set bounds {}
        foreach keys [list [list crossing_${a}_${b}_hold crossing_${b}_${a}_setup] [list crossing_${a}_${b}_setup crossing_${b}_${a}_hold]] {
          set values [lmap key $keys { set value [dict get $flat $key]; if {$value eq "none"} continue; set value }]
          lappend bounds [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "unbounded"}]
        }
        lassign $bounds later earlier
        lappend lines [format "%-9s %s later than %s by %s at most, earlier by %s at most (setup %s, hold %s from %s; setup %s, hold %s from %s)" \
          $session $b $a $later $earlier \
          [dict get $flat crossing_${a}_${b}_setup] [dict get $flat crossing_${a}_${b}_hold] $a \
          [dict get $flat crossing_${b}_${a}_setup] [dict get $flat crossing_${b}_${a}_hold] $b]
        foreach pair [list "$a $b" "$b $a"] {
          foreach side {setup hold} {
            set key crossing_[join $pair _]_${side}_path
            if {[dict exists $flat $key]} {
              lappend lines [format "%-9s   %s to %s %-5s %s" $session {*}$pair $side [dict get $flat $key]]
            }
          }
        }
      }
    }
  }

  lappend lines "" "port delays count from"
  dict for {session both} $results {
    foreach kind {models flat} {
      lappend lines [format "%-9s %-6s %s" $session $kind [join [dict get $both $kind references] ", "]]
    }
  }

  lappend lines "" "flat timing: [llength $failures] failed" {*}[lmap failure $failures {string cat "FAIL " $failure}]
  set stream [open $out_dir/flat_timing.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

lassign $::env(FLAT_SESSION) corner mode kind
set session ${corner}_$mode
set label ${session}_$kind
source flow/platform.tcl
suppress_msg 1212

# libraries of the one corner, the sequential ones as the run-time copies
foreach vt {RVT LVT SLVT} {
  foreach file [cell_liberty $corner $vt] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $out_dir/liberty/[file tail $file]
    }
    read_liberty $file
  }
}
foreach name $macro_masters {
  read_liberty [macro_liberty $name]
}

# the partition as its timing view, or as its routed netlist linked flat
if {$kind eq "models"} {
  read_liberty $view_dir/${partition}_$corner.lib
} else {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
sta::redirect_string_begin
link_design $top
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages

# Taps and other cells without a timing view become black boxes. One that
# connects a pin would leave its paths untimed, so it stops the run.
foreach {match module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $module"]]
  if {[llength $pins]} {
    error "$module has no timing view, and [llength $pins] of its pins are connected"
  }
}
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $instances]} {
  error "$top_netlist holds no instance of $partition"
}
foreach name $instances {
  if {[get_property [get_cells $name] is_hierarchical] != ($kind eq "flat")} {
    error "$name is linked from neither $partition_netlist nor the view of $partition"
  }
}
puts "linked $top with [llength $instances] instances of $partition ($kind): $instances"

# Parasitics of the top, and of the partition under each instance. The
# timer joins a partition's port nets to the top's nets at the partition
# pins only when the top's SPEF is read first.
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::kind eq "flat"} {
    foreach name $::instances {
      read_spef -path $name $::partition_spef
    }
  }
}

# The committed constraints choose their reference pins from the clock
# arrivals, so on the views they need parasitics first, and the timer applies
# the output loads that they set only once the parasitics are read again.
# They are then written back with those pins. The flat netlist reads the
# written file before its parasitics, because a second reading of the
# partitions' SPEF with no timing between the two slows their cells.
set constraints $out_dir/$session.sdc
if {$kind eq "models"} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc constraints/$top.$mode.sdc
  set_propagated_clock [all_clocks]
  read_parasitics
  write_sdc -no_timestamp -digits 6 $constraints
} else {
  read_sdc $constraints
  read_parasitics
}
set stream [open $constraints]
set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $stream]]]
close $stream
set reference_pins [lmap words $reference_pins { regsub {^.*\{(.*)\}.*$} $words {\1} }]

# annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed ""
set partly_annotated ""
set names {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listed $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partly_annotated $count
  } elseif {$listed ne "" && $partly_annotated eq "" && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {$listed eq "" || $partly_annotated eq "" || [llength $names] != $listed} {
  error "report_parasitic_annotation gave no driver counts, or listed [llength $names] of '$listed' unannotated drivers"
}

# Dummy loads of the clock tree and unused input ports drive no net, so
# only the unannotated drivers of a loaded net count. A name that is not
# found counts too.
proc load_count {name} {
  if {[string first / $name] < 0} {
    set pin [[sta::top_instance] find_pin $name]
    set term [expr {$pin eq "NULL" ? "NULL" : [$pin term]}]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  } else {
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
  }
  if {$pin eq "NULL"} {
    return -1
  }
  set loads 0
  if {$net ne "NULL"} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $iterator finish
  }
  return $loads
}
set unannotated 0
set floating 0
foreach name $names {
  if {[load_count $name] == 0} {
    incr floating
  } else {
    incr unannotated
  }
}
set stream [open $out_dir/${label}_annotation.rpt w]
puts $stream $annotation
close $stream

# Every scan enable, at the flops and at the clock gates, must hold the value
# that the mode's case analysis puts on scan_en.
set enable_value [sta::pin_sim_logic_value [[sta::top_instance] find_pin scan_en]]
if {$enable_value ni {0 1}} {
  error "scan_en holds no case value in mode $mode"
}
set enables_held 0
set enables_off 0
foreach pin [get_pins -hierarchical */SE] {
  if {[sta::pin_sim_logic_value $pin] eq $enable_value} {
    incr enables_held
  } else {
    incr enables_off
  }
}

# Every register and memory of the block takes the rising clock edge, so a
# clock pin that no rising edge reaches leaves its paths untimed.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![string is double -strict [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# slack of the whole design, and its worst paths
proc slack_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}
proc path_ends {end} {
  set points [lreverse [[$end path] pins]]
  set start [lindex $points 0]
  foreach point $points {
    if {![sta::is_clock $point]} {
      set start $point
      break
    }
  }
  return [list [get_full_name $start] [get_full_name [lindex $points end]]]
}
set references {}
foreach name $reference_pins {
  set pin [get_pins $name]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  lappend references [format "%s at %.1f ps" $name $arrival]
}
set figures [dict create \
  setup_wns_ps [slack_ps [sta::worst_slack_cmd max]] \
  setup_tns_ps [slack_ps [sta::total_negative_slack_cmd max]] \
  hold_wns_ps [slack_ps [sta::worst_slack_cmd min]] \
  hold_tns_ps [slack_ps [sta::total_negative_slack_cmd min]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_violations [sta::endpoint_violation_count min] \
  unannotated $unannotated \
  floating_drivers $floating \
  partly_annotated $partly_annotated \
  enable_value $enable_value \
  enables_held $enables_held \
  enables_off $enables_off \
  unclocked [llength $unclocked] \
  unclocked_pins [lrange $unclocked 0 4] \
  references $references]
foreach side {setup hold} delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  lassign [expr {[llength $ends] ? [path_ends [lindex $ends 0]] : {none none}}] from to
  dict set figures ${side}_from $from
  dict set figures ${side}_to $to
}

# Worst slack of the register-to-register paths that one clock launches and
# another captures (ports are left out: their delays count from the chip's
# clocks). A clock that reaches its pin later by d gains d of setup on the
# paths it captures and loses d on those it launches, the other way round
# for hold, so these slacks bound the skew allowed between the block's clock
# pins. Scan inputs count in every mode, since the timer checks them.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach from $clock_names {
  foreach to $clock_names {
    if {$from eq $to} continue
    foreach side {setup hold} delay {max min} {
      set ends [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
        -path_delay $delay -group_path_count 1 -sort_by_slack]
      set value none
      if {[llength $ends]} {
        set value [slack_ps [[lindex $ends 0] slack]]
        lassign [path_ends [lindex $ends 0]] start end
        dict set figures crossing_${from}_${to}_${side}_path "$start -> $end"
      }
      dict set figures crossing_${from}_${to}_$side $value
    }
  }
}
dict set figures clocks $clock_names

# Signal pins of a partition that a net connects, leaving out the clock. The
# timer marks only leaf pins as clock pins, so a partition pin is judged by
# the leaf pins of its net. The views list the supply pins as inputs.
proc signal_pins {instance} {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[sta::pin_direction $pin] ni {input output} || [$pin net] eq "NULL"} continue
    set clock 0
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {![get_property $other is_hierarchical] && [sta::is_clock $other]} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Slack at each partition pin. On the views it is the pin's own. Flat, every
# path through a pin reaches the loads of its net on the far side, so the
# pin's slack is the least of theirs.
proc pin_slack {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}
proc far_loads {pin instance} {
  set inside [expr {[sta::pin_direction $pin] eq "output" ? 0 : 1}]
  set loads {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || ![$other is_load]} continue
    if {[string match $instance/* [get_full_name $other]] == $inside} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}
set stream [open $out_dir/${label}_ports.txt w]
foreach name $instances {
  foreach pin [signal_pins $name] {
    if {$kind eq "models"} {
      set setup [pin_slack $pin slack_max]
      set hold [pin_slack $pin slack_min]
    } else {
      set setup none
      set hold none
      foreach load [far_loads $pin $name] {
        foreach side {setup hold} property {slack_max slack_min} {
          set value [pin_slack $load $property]
          if {$value ne "none" && ([set $side] eq "none" || $value < [set $side])} {
            set $side $value
          }
        }
      }
    }
    puts $stream [list [get_full_name $pin] $setup $hold]
  }
}
close $stream

# worst paths through the partition pins, by instance and by interface
if {$kind eq "flat"} {
  set report [open $out_dir/$session.rpt w]
  puts $report "flat timing, corner $corner, mode $mode, [llength $instances] instances of $partition\n"
  puts $report "port delays from [join $references {, }]"
  puts $report "$enables_held scan enables at $enable_value, $enables_off off it"
  puts $report "$unannotated loaded drivers without parasitics, $floating more that drive nothing, $partly_annotated with some loads outside them (listed in ${label}_annotation.rpt)\n"

  proc worst_through {pins delay} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      return [list none "" ""]
    }
    set end [lindex $ends 0]
    return [list [slack_ps [$end slack]] {*}[path_ends $end]]
  }

  set by_instance {}
  set by_interface {}
  foreach name $instances {
    foreach pin [signal_pins $name] {
      regexp {^([a-z]+)} [get_name $pin] -> interface
      dict lappend by_instance $name $pin
      dict lappend by_interface "$interface pins" $pin
    }
  }
  set format "%-18s %9s  %-60s %9s  %s"
  puts $report [format $format "through" "setup ps" "worst setup path" "hold ps" "worst hold path"]
  dict for {through pins} [dict merge $by_instance $by_interface] {
    lassign [worst_through $pins max] setup setup_from setup_to
    lassign [worst_through $pins min] hold hold_from hold_to
    puts $report [format $format $through $setup [expr {$setup_from eq "" ? "" : "$setup_from -> $setup_to"}] $hold [expr {$hold_from eq "" ? "" : "$hold_from -> $hold_to"}]]
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $out_dir/$session.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $out_dir/$session.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $out_dir/$session.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out_dir/$session.rpt
}

set stream [open $out_dir/$label.txt w]
dict for {key value} $figures {
  puts $stream [list $key $value]
}
close $stream
puts "$label: $figures"
