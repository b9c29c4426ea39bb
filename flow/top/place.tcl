source flow/top/setup.tcl

load_checkpoint resize
set_layout_dont_use

# Global placement leaves some cells over the partitions, where detailed
# placement moves them up to 50 um to the nearest row. Repair therefore runs
# on the legal placement and is legalized again.
detailed_placement
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_summary place

global_connect
write_checkpoint place
