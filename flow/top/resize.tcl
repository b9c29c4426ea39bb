source flow/top/setup.tcl
source flow/scan_stitch.tcl

load_checkpoint global_place
set_layout_dont_use
stitch_scan_chains
estimate_parasitics -placement

# The test inputs are released from their case analysis, so that they get
# port buffers and a tree for the shift mode.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# Every port gets an LVT buffer at its pin. Those of eq_ and cr_ lie in the
# margin between the port and its partition pin, and the 50 ps that the
# partition's in_ budget leaves to the top holds only with an LVT or SLVT
# buffer there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_top

# Electrical repair and tie cells near their loads. The scan enable reaches
# every register and clock gate of the top; repaired without a fanout bound,
# its tree came out as BUFx24 buffers of 73 to 90 loads, and on the routed
# top of commit 44381ab the one of 89 loads and 112 fF gave 335 ps at SS and
# 344 ps at FF at the clock gates' test enables, over the 320 ps limit. The
# bound holds in this session only; the constraints set none.
set repair_max_fanout 40
set_max_fanout $repair_max_fanout [current_design]
repair_design
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
set_case_analysis 0 $test_ports

estimate_parasitics -placement
report_summary resize

global_connect
write_checkpoint resize
