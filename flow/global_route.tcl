source flow/load.tcl

# level-specific router options
set global_route_options {}
if {[info exists ::env(GLOBAL_ROUTE_SETTINGS)]} {
  source $::env(GLOBAL_ROUTE_SETTINGS)
}

# the first route ahead of the constraints, whose port delays then count
# from a register picked on the routed clock wires
load_clocked_checkpoint cts_repair {
  set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers_clock -]
  set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment
  global_route -congestion_report_file $report_dir/congestion.rpt -verbose {*}$global_route_options
  estimate_parasitics -global_routing
}
set_layout_dont_use
# the kit's delay cells, barred with its other weak cells, serve hold repair
unset_dont_use [get_lib_cells $hold_cells]
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair runs on the routes' parasitics, and only the nets it changed are
# routed again. A fresh global route after repair gave every net new
# detours, and new slew violations with them: 26 repaired, 60 more after the
# second route, up to 484 ps.
proc repair_and_reroute {step} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  uplevel #0 $step
  detailed_placement
  global_route -end_incremental -congestion_report_file $::report_dir/congestion_repair.rpt
}
# At the top the incremental router stopped on the first timing repair
# after the first route or after a design repair, on an edge whose usage
# went below zero at the north-west corner of the northern partition
# (GRT-0228, usage=65535). A fresh route ahead of each timing repair clears
# it (runs/top-global-route-edge.rst). The top's router options ask for it.
if {![info exists route_before_timing_repair]} {
  set route_before_timing_repair 0
}
if {![info exists global_route_setup_margin]} {
  set global_route_setup_margin 0
}
set timing_repair {
  repair_timing -setup -setup_margin $global_route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
repair_and_reroute {repair_design {*}$repair_design_options}
if {$route_before_timing_repair} {
  global_route {*}$global_route_options
}
repair_and_reroute $timing_repair
repair_and_reroute {repair_design {*}$repair_design_options}

# The fresh route ahead of the second timing repair gives some nets new
# detours, so slew and capacitance are repaired once more after it, without
# the long-wire repeaters that a level's repair options may ask for.
if {$route_before_timing_repair} {
  global_route {*}$global_route_options
  repair_and_reroute $timing_repair
  repair_and_reroute {repair_design {*}$final_repair_design_options}
}
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_summary global_route

global_connect
write_checkpoint global_route
