source flow/load.tcl
source flow/clock_leaves.tcl

load_checkpoint place
set_layout_dont_use

# Clock wires are estimated on M5, which carries the trunks, instead of
# the kit's average clock wire, which is three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder would put the memories on a tree of their own, clocked
# well ahead of the registers. They are taken off the clock here and hung
# on the register tree once it is built.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# The RTL instantiates the smallest clock gate. Each drives a subtree, and
# the faster gate shortens its branch, which the enable path sees as a
# later gate clock.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

set clustering {}
if {[info exists ::env(CTS_CLUSTERING)]} {
  set clustering $::env(CTS_CLUSTERING)
} elseif {$clock_cluster_size > 0} {
  set clustering [list -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
}
# level-specific steps around the tree builder
proc before_clock_tree {} {}
proc after_clock_tree {} {}
proc after_port_buffers {} {}
foreach hook $clock_tree_hooks {
  source $hook
}
before_clock_tree

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable {*}$clustering -balance_levels {*}$clock_tree_options

# Each memory onto the leaf net whose driver lies nearest its clock pin,
# one memory clock pin a leaf: a pin loads its leaf as much as about 50
# registers, and two on one leaf gave a 64 ps edge at TT.
set memory_leaves {}
proc nearest_leaf_net {root_net x y} {
  set best {}
  set best_distance inf
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getName] in $::memory_leaves} continue
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers == 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {![on_clock_tree_of $driver $root_net]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# true when the buffer's input traces back through buffers to the net
proc on_clock_tree_of {inst root_net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return 0
    }
    if {[$input_net getName] eq [$root_net getName]} {
      return 1
    }
    set inst NULL
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

foreach {pin net} $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set leaf [nearest_leaf_net $net $x $y]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {$leaf eq ""} {
    error "no register leaf net of [$net getName] for $name"
  }
  $pin connect $leaf
  lappend memory_leaves [$leaf getName]
  puts "memory clock $name on [$leaf getName]"
}

after_clock_tree

# The tree's roots lie at the middle of their sinks, so the port's driver
# would drive the long run to them. A strong buffer at each clock pin takes
# it over, which shifts every branch alike.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_root_buffer \
      -location [list $x $y] -buffer_name ${name}_port_buffer
  }
}

after_port_buffers

# The tree builder hangs some registers on branch nets whose buffer stands
# beyond a memory, up to 80 um away, and their clock edge then breaks the
# slew limit. Those far sinks get a buffer beside them.
split_far_clock_sinks [clock_leaf_nets] $clock_sink_reach $clock_sink_cluster $clock_leaf_buffer cts

detailed_placement

# The legalizer can leave a clock buffer at the far end of a rail that ends
# at a memory, where a pair of them read 0.8% of static drop. On a level
# with M5 straps those buffers are moved onto the strap, and legalized again.
if {[info exists strap_pitch_m5]} {
  move_clock_buffers_to_straps VDD M5 $strap_pitch_m5
  detailed_placement
}
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_summary cts

global_connect
write_checkpoint cts
