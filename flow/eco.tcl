source flow/load.tcl

# Repair on the routed wires' parasitics, the same extraction at both
# corners, then route only what changed.
load_clocked_checkpoint route
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
unset_case_analysis [get_ports {scan_en test_mode}]
# The routed wires' parasitics come from a session of their own
# (flow/extract.tcl), so that this session's wires keep their patches and the
# detailed router below sees only the nets that the repair changed.
set spef $output_dir/eco_before.spef
set ::env(EXTRACT_STAGE) route
set ::env(EXTRACT_SPEF) $spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers_clock -]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

report_summary eco
write_checkpoint eco
