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

# The kit's wire capacitance per layer is an average over neighbours. A
# long wire with routed neighbours on both tracks at the minimum pitch
# extracts up to 1.4 times that at the top (runs/top-closure.rst), and the
# nets that missed the slew limit after detailed routing were such wires.
# A level may give a factor for its last electrical repair, which then sees
# every wire as so coupled; timing repair keeps the average.
if {![info exists electrical_repair_capacitance_scale]} {
  set electrical_repair_capacitance_scale 1.0
}
if {![info exists final_repair_rounds]} {
  set final_repair_rounds 3
}
proc scale_layer_capacitance {scale} {
  set stream [open $::platform_dir/setRC.tcl]
  set text [read $stream]
  close $stream
  set layers 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)$} $text] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    incr layers
  }
  if {$layers == 0} {
    error "no layer resistance and capacitance in $::platform_dir/setRC.tcl"
  }
}
proc with_coupled_wires {step} {
  scale_layer_capacitance $::electrical_repair_capacitance_scale
  estimate_parasitics -global_routing
  uplevel #0 $step
  scale_layer_capacitance 1.0
  estimate_parasitics -global_routing
}

# Rerouting the repaired nets gives some of them new detours, and a net of
# 27 loads across the northern partition's height came out at 380 ps after
# such a reroute: the repair runs again while the rerouted nets miss the
# limits on the average wires, up to final_repair_rounds in all. With
# always 1, the first round runs whatever the misses.
proc electrical_repair_rounds {always} {
  for {set round 0} {$round < $::final_repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$misses == 0 && !($always && $round == 0)} break
    puts "electrical repair round [expr {$round + 1}]: $misses pins over their limits on the average wires"
    repair_and_reroute {with_coupled_wires {repair_design {*}$final_repair_design_options}}
  }
}

# The fresh route ahead of the second timing repair gives some nets new
# detours, so slew and capacitance are repaired once more after it, without
# the long-wire repeaters that a level's repair options may ask for. That
# repair took hold at the status registers' scan inputs from +20 to +7 ps,
# and setup from the core reset synchronizer to the status registers from
# +26 to -27 ps (an AND2x2 left on a long wire), so setup and hold are
# repaired once more, and the electrical limits checked again.
if {$route_before_timing_repair} {
  global_route {*}$global_route_options
  repair_and_reroute $timing_repair
  electrical_repair_rounds 1
  repair_and_reroute $timing_repair
  electrical_repair_rounds 0
}
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_summary global_route

global_connect
write_checkpoint global_route
