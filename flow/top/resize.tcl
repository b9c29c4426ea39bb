source flow/top/setup.tcl
source flow/scan_stitch.tcl
source flow/top/reset_gates.tcl

load_checkpoint global_place
set_layout_dont_use

# reset gates beside their registers (flow/top/reset_gates.tcl)
estimate_parasitics -placement
place_reset_gates_at_registers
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
# every register and clock gate of the top, and repair bounds fanout at 40
# so that no buffer of its tree drives more (specification, Modes and
# scan); the bound holds in this session only, and the constraints set none.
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
