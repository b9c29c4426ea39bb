source flow/load.tcl

# Port budgets now count from the tree's mean arrival, so the constraints
# are read afresh, with both corners loaded.
load_clocked_checkpoint cts {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_layout_dont_use
# the kit's delay cells, barred with its other weak cells, serve hold repair
unset_dont_use [get_lib_cells $hold_cells]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Test inputs are left free here so that the shift paths, which the
# functional constraints switch off, get their hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]

repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/cts_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/cts_repair_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/cts_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_repair_electrical.rpt
report_summary cts_repair

global_connect
write_checkpoint cts_repair
