source flow/load.tcl

load_checkpoint pdn
set_layout_dont_use
set_routing_layers -signal [join $routing_layers -]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_summary global_place

global_connect
write_checkpoint global_place
