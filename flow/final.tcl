source flow/load.tcl

# from the routed database, or from its repair where the level has one
set routed [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
load_clocked_checkpoint $routed

# fill of each threshold voltage's implant, then supplies on every new cell
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database, netlist and DEF are written before extraction: the extractor
# reorders each net's wire and drops the router's minimum-area patches, which
# left 15,972 M2 shapes under the minimum area in the written layout.
write_verilog $output_dir/final.v
write_def $output_dir/final.def
write_checkpoint final

# Parasitics from the routed wires, read back into each corner: read only
# by the extractor, the partition's report gave +60.0 ps of setup and -11.2
# ps of hold, against +3.8 and +11.5 with the file read into both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/final.spef
}

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/final_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_summary final

