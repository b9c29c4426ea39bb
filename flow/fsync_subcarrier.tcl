# synthesis
set synth_vts {RVT LVT}
set synth_blackboxes {}
set clock_period 1000

# constraints
set timing_exempt_ports {}

# scan
set synchronizer_flops {}
set scan_chain_limit 700

# floorplan
set utilization 0.56
set core_height 96.12
# The core width that the frozen netlist gave at 56% (specification, RTL
# freeze and the fixed outline); later netlists keep it, and the floorplan
# check holds their utilization within half a point of the plan's.
set frozen_core_width 199.422
set east_width 12.096
set macro_channel 7.992
set macro_halo_x 0.216
set macro_halo_y 0.54
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# The core corner lies on both the row grid and the M4 track grid, so the
# pins of the macros on the south edge of the core land on tracks.
set core_margin 2.16

# power grid
set strap_width_m5 0.12
set strap_spacing_m5 0.072
set strap_pitch_m5 4.32
set strap_offset_m5 1.08
set memory_strap_pitch_m5 4.32
set memory_strap_offset_m5 1.08
set strap_width_m6 0.288
set strap_spacing_m6 0.096
set strap_pitch_m6 5.4
set strap_offset_m6 1.08

# placement
set routing_layers {M2 M6}
set place_density 0.62
set tie_separation 5

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_tree_hooks {}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 12
set clock_cluster_diameter 20
# Long tree wires get repeaters, and clock nets are repaired inside the tree
# builder. Its obstruction awareness moved branch buffers that fell on a
# memory back along their branch, up to 125 um from their sinks, and the
# ports' registers behind them came 50 ps late. Without it the legalizer
# moves them to the channel beside the memory, at most 17 um.
set clock_tree_options {-repair_clock_nets -distance_between_buffers 40 -no_obstruction_aware}
# sinks farther than this from their clock buffer get one beside them (um)
set clock_sink_reach 30
set clock_sink_cluster 20
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set hold_margin 20
# repair aims 15% under the slew and capacitance limits
set repair_design_options {-slew_margin 15 -cap_margin 15}

# routing
set routing_layers_clock {M4 M6}
set routing_adjustment 0.25
