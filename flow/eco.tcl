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
#
# The nets that the repair changes have no extracted parasitics, and with no
# estimate behind the extraction the timer read them as bare pins (EST-0027).
# So judged, the full run's repair took the ctrl_frame_start input path from
# +31.4 ps to the -5.9 ps that sign-off read. The placement estimate goes
# under the extraction, so that every changed net is estimated afresh. The
# global routes can't serve: after detailed routing some no longer reach
# every pin, and repair stops on them (RSZ-0074).
set clock_tree_built 1
read_corner_libraries
read_db $output_dir/route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers_clock -]
global_route -start_incremental
estimate_parasitics -placement
read_routed_parasitics route {slow fast}
read_constraints
set_propagated_clock [all_clocks]
set_layout_dont_use
unset_dont_use [get_lib_cells $hold_cells]
unset_case_analysis [get_ports {scan_en test_mode}]
record_layout_state

repair_design {*}$repair_design_options
# margin for the changed nets, which are estimated and not yet extracted
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
release_touched_wires
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

route_released_wires -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt
global_connect

report_summary eco
write_checkpoint eco
