source flow/load.tcl
source flow/scan_stitch.tcl

load_checkpoint global_place
set_layout_dont_use
stitch_scan_chains
estimate_parasitics -placement

# The functional constraints hold the test inputs by case analysis, and
# buffering and repair leave a constant net alone. They are released here,
# so that the scan enable gets its port buffer and a tree for the shift mode.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# port buffers, electrical repair and tie cells near their loads
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
set_case_analysis 0 $test_ports

# setup repair with ideal clocks, mostly on the port paths that end inside
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_summary place

global_connect
write_checkpoint place
