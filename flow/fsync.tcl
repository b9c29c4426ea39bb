# synthesis
set synth_vts {RVT LVT}
set synth_blackboxes {fsync_subcarrier}
set clock_period 1000

# Both resets are bounded by set_max_delay from the pin, with no input delay.
set timing_exempt_ports {rst_n axi_rst_n}
# their hold in shift mode, which repair times in every stage: port, and the
# SDC variable that holds its clock and reference pin
set shift_hold_inputs {rst_n core_outside axi_rst_n axi_outside}

# scan
set synchronizer_flops {*.stage_first* *.stage_second*}
set scan_chain_limit 700

# floorplan
set margin 5.2
set channel 8.64
# The strip holds the top's logic at about the partition's density, and is
# 5.2 um taller than that alone asks (45.864 um on the grid, against 40.680),
# for the horizontal tracks around the deskew memories and the pilot
# registers (runs/top-route.rst).
set strip 46.08
# between the backs of a pair of deskew memories: both halos and a site
set memory_back_gap 2.16
set macro_halo 1.0
# the partition's top routing layer, which the top blocks over each instance
set partition_top_layer M6
# the layer above it, and its band blocked at the partitions' east and west
# edges: 0.6 um inside (over a global-routing cell of 0.57 um) and 0.1 um
# outside, which holds the first outer track
set partition_via_layer M7
set partition_edge_band_inside 0.6
set partition_edge_band_outside 0.1
set tap_distance 25

# placement
set routing_layers {M2 M7}
set place_density 0.6
set port_buffer_top BUFx4_ASAP7_75t_L
set tie_separation 5

# Every legalization at the top keeps logic and repair buffers out of the
# east margin beside the partitions, where a cell has pins that only a
# horizontal step over the partition reaches, and the partitions leave the
# top no horizontal layer: such cells overflowed 134 cells of the routing
# grid (runs/top-global-route-edge.rst). Cells that land there, other than
# port buffers, are moved into the nearer channel, further west each round
# where the channel's east end is full, and legalized again. A
# placement blockage can't serve, since the legalizer's own check then fails
# every endcap in the margin. Repeaters over the middle of a partition lie
# up to 50 um from the nearest row, so a cell may move 120 um upright,
# against the legalizer's default of 100 rows. Supply and clock nets reach
# every cell and have ports of their own, so only the other port nets mark a
# port buffer.
proc margin_intruders {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ni $::synth_blackboxes} continue
    set box [$partition getBBox]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      if {$x < [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] ni $clock_ports} {
            set port 1
          }
        }
      }
      if {!$port} {
        lappend found $inst $box
      }
    }
  }
  return $found
}

if {[info commands detailed_placement] ne "" && [info commands legalize_in_rows] eq ""} {
  rename detailed_placement legalize_in_rows
  proc detailed_placement {args} {
    legalize_in_rows -max_displacement {30 120} {*}$args
    for {set round 0} {$round < 5} {incr round} {
      set intruders [margin_intruders]
      if {![llength $intruders]} break
      foreach {inst box} $intruders {
        lassign [$inst getLocation] x y
        set x [expr {[$box xMax] - [ord::microns_to_dbu [expr {5.0 + 15.0 * $round}]]}]
        set step [ord::microns_to_dbu 1.08]
        set up [expr {[$box yMax] - $y < $y - [$box yMin]}]
        # The die's north and south margins are no channel: cells moved there
        # from beside the northern partition put a reset path through the
        # north-east corner, 210 um out of its way.
        set die [[ord::get_db_block] getDieArea]
        set channel_height [ord::microns_to_dbu $::channel]
        if {[$die yMax] - [$box yMax] < $channel_height} {
          set up 0
        } elseif {[$box yMin] - [$die yMin] < $channel_height} {
          set up 1
        }
        if {$up} {
          $inst setLocation $x [expr {[$box yMax] + $step}]
        } else {
          $inst setLocation $x [expr {[$box yMin] - $step - [[$inst getMaster] getHeight]}]
        }
      }
      puts "[expr {[llength $intruders] / 2}] cells moved out of the east margin beside the partitions"
      legalize_in_rows -max_displacement {30 120} {*}$args
    }
    set left [expr {[llength [margin_intruders]] / 2}]
    if {$left} {
      puts "$left cells left in the east margin beside the partitions"
    }
  }
}

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_tree_hooks {flow/top/partition_clocks.tcl}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 12
set clock_cluster_diameter 20
# long tree wires get repeaters, and clock nets are repaired inside the tree builder
set clock_tree_options {-repair_clock_nets -distance_between_buffers 40}
# sinks farther than this from their clock buffer get one beside them (um)
set clock_sink_reach 30
set clock_sink_cluster 20
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
# a far-sink buffer takes its input from the nearest leaf whose buffer's
# output arrives within this of its own leaf's (ps)
set clock_leaf_arrival_window 10
# the chain that delays the top's trees to the partitions' registers
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_step 15
set clock_delay_stages 12
# at most this many delay buffers ahead of an early far-sink buffer
set clock_far_sink_delay_stages 3
# The top's trees shrink more from SS to FF than the partitions': aimed 10 ps
# late at SS, the top's registers lie within 25 ps of the partitions' at both
# corners on placement estimates.
set clock_balance_offset 10
set hold_margin 20
# Setup falls from the global routes to the extracted wires most on long
# wires from weak drivers, whose routed load is well above the estimate
# (runs/top-closure.rst). The global-route stage repairs setup to this
# margin (ps) to cover that fall.
set global_route_setup_margin 70
# Repair aims 15% under the slew and capacitance limits. Wires longer than
# 120 um get repeaters, which legalisation moves off the partitions into
# the margins, channels and strip.
set repair_design_options {-slew_margin 15 -cap_margin 15 -max_wire_length 120}

# routing
set routing_layers_clock {M4 M7}
set routing_adjustment 0.25
