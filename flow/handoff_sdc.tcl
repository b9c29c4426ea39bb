source flow/load.tcl

# The constraints of one mode as the routed level resolves them. Port delays
# that count from the mean clock arrival name their reference register, so
# the written file needs nothing but the timer.
set mode $::env(MODE)
read_libraries SS
read_db $output_dir/final.odb
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $output_dir/final.spef

file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
