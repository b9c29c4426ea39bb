# Hardened partitions are left off the tree. Their registers sit a whole
# partition tree behind the clock pin, so each pin is driven from the clock
# port by a buffer of its own, early by about that tree.
proc before_clock_tree {} {
  global partition_clocks
  set block [ord::get_db_block]
  set clock_port_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend clock_port_nets [[$bterm getNet] getName]
      }
    }
  }
  set partition_clocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::macro_masters} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getName] ni $clock_port_nets} continue
      lappend partition_clocks $pin $net
      $pin disconnect
    }
  }
}

proc after_clock_tree {} {
  global partition_clocks
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::clock_root_buffer]
  foreach {pin net} $partition_clocks {
    set inst [$pin getInst]
    set name [string map {. _ [ _ ] _} [$inst getName]]_clock_buffer
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "partition clock [$inst getName]/[[$pin getMTerm] getName] on $name from [$net getName]"
  }
}

# A deskew memory's two clock pins hang on the register leaf nearest them,
# and with a leaf buffer of the tree builder's cells the registers on those
# leaves see a clock edge over the kit's 60 ps at TT. Their buffers take the
# root buffer's cell.
proc strengthen_memory_leaves {} {
  set count 0
  dict for {name net} [clock_leaf_nets] {
    set memory 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::macro_masters} {
        set memory 1
      }
    }
    if {!$memory} continue
    replace_cell [[[driver_of $net] getInst] getName] $::clock_root_buffer
    incr count
  }
  puts "clock leaves: $count leaves with a memory on $::clock_root_buffer"
}

# Memory leaves and far sinks come first, since both move the top's mean
# arrival.
proc after_port_buffers {} {
  strengthen_memory_leaves
  split_far_clock_sinks [clock_leaf_nets] $::clock_sink_reach $::clock_sink_cluster $::clock_leaf_buffer cts
  balance_top_trees
  feed_far_sinks_from_nearest_leaf cts
  delay_early_far_sinks cts
}

# A far-sink buffer hangs on the net of the sinks it takes over, and that
# net's leaf buffer may stand far from them, as it does for the AXI port
# registers at the die's north edge. Each far-sink buffer takes its input
# from the nearest leaf of the tree builder (a net of one of its clkbuf
# buffers that feeds no other) of its clock whose buffer's output arrives
# within clock_leaf_arrival_window of its own leaf's, so that it stays at the
# same depth of the tree. A repeater left without loads is removed.
#
# A candidate leaf must also hang from the same root: the net above the
# chain of buffers, which is the clock port's for a free tree and a clock
# gate's output for a gated one. A register of a free tree fed from behind a
# clock gate would take its data only while that gate is open.
#
# Where the new leaf's buffer stands within clock_sink_reach of every sink
# of the far-sink buffer, the buffer is a stage too many, so its sinks go
# onto the leaf and the buffer is removed.
#
# The step follows the balance of the trees and leaves the clocks
# propagated, because a second set_propagated_clock after
# unset_propagated_clock in one session gives the partitions' clock pins a
# minimum arrival near -40 ps.
proc clock_tree_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  error "clock tree above [$net getName] is more than 64 buffers deep"
}

proc feed_far_sinks_from_nearest_leaf {prefix} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set feeds_tree 1
      }
    }
    if {$feeds_tree} continue
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {[get_property $output arrival_max_rise] eq ""} continue
    set clock_names [lmap clock [get_property $output clocks] { get_name $clock }]
    dict set leaves [$net getName] [list $net [center $inst] [get_property $output arrival_max_rise] $clock_names \
      [clock_tree_root $net]]
  }
  set window $::clock_leaf_arrival_window
  set moved 0
  set removed 0
  set dissolved 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_clkbuf_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set source [$input getNet]
    # up through repeaters to the tree builder's leaf
    set leaf $source
    for {set step 0} {$step < 4 && ![dict exists $leaves [$leaf getName]]} {incr step} {
      set driver [driver_of $leaf]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set leaf [[[$driver getInst] findITerm A] getNet]
    }
    if {![dict exists $leaves [$leaf getName]]} {
      puts "far-sink buffer [$inst getName]: no leaf of the tree builder above [$source getName]"
      continue
    }
    lassign [dict get $leaves [$leaf getName]] - leaf_at leaf_arrival leaf_clocks leaf_root
    lassign [center $inst] x y
    set distance [expr {abs([lindex $leaf_at 0] - $x) + abs([lindex $leaf_at 1] - $y)}]
    set best $leaf
    set best_distance $distance
    dict for {name candidate} $leaves {
      lassign $candidate net at arrival clock_names root
      if {$root ne $leaf_root || $clock_names ne $leaf_clocks || abs($arrival - $leaf_arrival) > $window} continue
      set trial [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
      if {$trial < $best_distance} {
        set best $net
        set best_distance $trial
      }
    }
    if {$best eq $leaf} {
      puts [format "far-sink buffer %s: %s (%.1f um) is the nearest leaf" [$inst getName] \
        [$leaf getName] [ord::dbu_to_microns $distance]]
      continue
    }
    set pin [get_pins [$inst getName]/A]
    disconnect_pin [get_nets [$source getName]] $pin
    connect_pin [get_nets [$best getName]] $pin
    incr moved
    puts [format "far-sink buffer %s: from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
      [$leaf getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    # repeaters between the old leaf and the buffer that now feed nothing
    set net $source
    while {$net ne $leaf && [llength [$net getITerms]] == 1} {
      set repeater [[driver_of $net] getInst]
      set upper [[$repeater findITerm A] getNet]
      delete_instance [get_cells [$repeater getName]]
      delete_net [get_nets [$net getName]]
      incr removed
      set net $upper
    }
    # A leaf within reach of every sink of the buffer makes the buffer a
    # stage too many: its sinks go onto the leaf, and the buffer goes.
    set reach [ord::microns_to_dbu $::clock_sink_reach]
    set best_at [center [[driver_of $best] getInst]]
    set output [[$inst findITerm Y] getNet]
    set sinks [sinks_of $output]
    set within 1
    foreach sink $sinks {
      lassign $sink - sink_x sink_y
      if {abs($sink_x - [lindex $best_at 0]) + abs($sink_y - [lindex $best_at 1]) > $reach} {
        set within 0
      }
    }
    if {$within && [llength $sinks] == [llength [$output getITerms]] - 1} {
      foreach sink $sinks {
        set iterm [lindex $sink 3]
        set sink_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        disconnect_pin [get_nets [$output getName]] $sink_pin
        connect_pin [get_nets [$best getName]] $sink_pin
      }
      puts "far-sink buffer [$inst getName]: [llength $sinks] sinks onto [$best getName] within reach, buffer removed"
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets [$output getName]]
      incr dissolved
    }
  }
  puts "far-sink buffers: $moved fed from a nearer leaf, $removed repeaters removed, $dissolved removed with their sinks on the leaf"
  estimate_parasitics -placement
}

# Fed from the nearest leaf, a far-sink buffer drives a few registers over
# a short wire and runs ahead of its clock's tree. So does a leaf of the
# tree builder that shares its registers with clock gates. On axi_clk the
# four leaves of the free root carry the AXI slave's registers, port
# registers among them, and the clock gates of the pilot and settings
# registers, and the registers behind those gates, most of the clock's, set
# its mean. Each far-sink buffer, and each leaf buffer of the tree builder
# that drives a port register, whose registers arrive more than half a delay
# step before their clock's mean on placement estimates gets delay buffers
# beside it, one step at a time. They go ahead of a far-sink buffer, and
# between a leaf buffer and its registers so that the clock gates on the
# leaf keep their arrival.
set clock_leaf_delay_stages 6
proc delay_early_far_sinks {prefix} {
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [top_register_mean_ps [get_name $clock]]
  }
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set port_registers [port_register_clock_pins]
  dict for {name net} [clock_leaf_nets] {
    set inst [[driver_of $net] getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $port_registers [[$iterm getInst] getName]]} {
        lappend buffers $inst
        break
      }
    }
  }
  set inserted 0
  foreach inst $buffers {
    set name [$inst getName]
    set far_sink [string match ${prefix}_clkbuf_* $name]
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match BUF* $master] || [string match ICG* $master]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin arrival_max_rise] eq ""} continue
      lappend pins $pin
    }
    if {![llength $pins]} continue
    set clock_name [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    set mean [dict get $means $clock_name]
    set location [lmap value [center $inst] { ord::dbu_to_microns $value }]
    set lag [far_sink_lag_ps $pins $mean]
    set first $lag
    set stages [expr {$far_sink ? $::clock_far_sink_delay_stages : $::clock_leaf_delay_stages}]
    set head $pins
    for {set stage 0} {$stage < $stages && $lag < -$::clock_delay_step / 2.0} {incr stage} {
      set cell $::clock_delay_buffer
      if {$far_sink} {
        # ahead of the far-sink buffer
        set loads [get_pins $name/A]
      } else {
        # between the leaf buffer and its registers, so that the clock
        # gates on the leaf keep their arrival; the buffer next to the
        # registers takes the leaf's cell, and each further one goes ahead
        # of the last
        set loads $head
        if {$stage == 0} {
          set cell [[$inst getMaster] getName]
        }
      }
      insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -buffer_cell $cell \
        -location $location -buffer_name ${name}_delay_$stage -net_name ${name}_delay_net_$stage
      if {!$far_sink} {
        set added [[driver_of [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]] getInst]
        set head [get_pins [$added getName]/A]
      }
      estimate_parasitics -placement
      set lag [far_sink_lag_ps $pins $mean]
      incr inserted
    }
    puts [format "clock buffer %s: %s registers %+.1f ps from the mean, %d delay buffers, now %+.1f ps" \
      $name $clock_name $first $stage $lag]
  }
  puts "far-sink and port leaf buffers: $inserted delay buffers ahead of early ones"
}

# the database names of the registers on port paths: the first ones behind
# each timed input and the last ones ahead of each timed output
proc port_register_clock_pins {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_pin [[sta::top_instance] find_pin [get_name $port]]
    if {[sta::is_clock $port_pin] || [sta::pin_sim_logic_value $port_pin] in {0 1}} continue
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
      set ends [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return $found
}

proc far_sink_lag_ps {pins mean} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_ps $pin]}]
  }
  return [expr {$sum / [llength $pins] - $mean}]
}

# The partitions' registers sit at their pin's arrival plus the partition's
# own mean insertion delay. The top's trees start at the same ports, so a
# chain of buffers ahead of each tree's root delays the top's registers to
# that mean, axi_clk by the same target, since its registers exchange data
# with the core clock's at aligned edges.
proc balance_top_trees {} {
  global partition_clocks
  set stream [open [file rootname [block_liberty [lindex $::synth_blackboxes 0] SS]].latency]
  set inside [lindex [split [string trim [read $stream]]] 1]
  close $stream

  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach {pin net} $partition_clocks {
    lappend arrivals [clock_arrival_ps [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
  }
  set partitions [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}]
  set target [expr {$partitions + $::clock_balance_offset}]
  puts [format "partition registers at %.1f ps: pins at %.1f ps and %.1f ps inside; top registers aimed at %.1f ps" \
    $partitions [expr {$partitions - $inside}] $inside $target]

  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    # past the port buffer
    set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [string match *_port_buffer* [[[lindex $loads 0] getInst] getName]]} {
      set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set roots {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![string match *_clock_buffer [[$iterm getInst] getName]]} {
        lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set location [lmap value [center [[sta::sta_to_db_pin [lindex $roots 0]] getInst]] { ord::dbu_to_microns $value }]
    set net_name [$port_net getName]
    for {set stage 0} {$stage < $::clock_delay_stages} {incr stage} {
      set mean [top_register_mean_ps $name]
      if {$target - $mean < $::clock_delay_step / 2} break
      insert_buffer -net [get_nets $net_name] -load_pins $roots -buffer_cell $::clock_delay_buffer \
        -location $location -buffer_name ${name}_delay_$stage -net_name ${name}_delay_net_$stage
      set net_name ${name}_delay_net_$stage
      estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers, top registers at %.1f ps against %.1f ps" $name $stage [top_register_mean_ps $name] $target]
  }
  unset_propagated_clock [all_clocks]
}

proc clock_arrival_ps {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# mean arrival at the top's own registers of a clock
proc top_register_mean_ps {clock_name} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq [lindex $::synth_blackboxes 0] || $master in $::macro_masters} continue
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend values [clock_arrival_ps $pin]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
