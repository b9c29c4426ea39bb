source flow/load.tcl
source flow/routed_parasitics.tcl
source flow/eco_nets.tcl

# Repair of the last residuals on the routed wires' parasitics, the same
# extraction at both corners. Only the nets that the repair touched are
# routed again.
#
# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. The parasitics are read
# first, so that the pick sees the routed clock wires.
set clock_tree_built 1
read_corner_libraries
read_db $output_dir/route.odb
read_routed_parasitics route {slow fast}
read_constraints
set_propagated_clock [all_clocks]
set_layout_dont_use
unset_dont_use [get_lib_cells $hold_cells]
unset_case_analysis [get_ports {scan_en test_mode}]
record_layout_state

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers_clock -]
global_route -start_incremental
repair_design {*}$repair_design_options
# This session picks the register that port delays count from across both
# corners, up to 25 ps earlier at SS than the one that sign-off picks in its
# own SS session, so setup is repaired with that margin.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
release_touched_wires
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt
global_connect

report_summary eco
write_checkpoint eco
