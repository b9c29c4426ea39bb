source flow/load.tcl

# one corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_libraries $corner
read_db $output_dir/$stage.odb
set view_dir $output_dir/views
file mkdir $view_dir

# The model is timed from the functional constraints without the input
# drivers, because write_timing_model counts a port's driving cell into every
# arc, which the top then adds again with its own driver.
set stream [open constraints/$design.func.sdc]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set view_sdc $view_dir/views_$corner.sdc
set stream [open $view_sdc w]
puts $stream $constraints
close $stream
if {$stage in {global_route final}} {
  set clock_tree_built 1
}
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# routed wires once they exist, the global routes' estimate with the tree
# before that, else the placement's estimate with ideal clocks
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $output_dir/final.spef
} elseif {$stage eq "global_route"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# each clock's mean arrival at the registers, which the top's tree matches
set stream [open $view_dir/${design}_$corner.latency w]
foreach clock [all_clocks] {
  puts $stream "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $stream

set view $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# The timer at the top subtracts the model's clock tree path from every
# clock-to-output arc. The arcs already hold the partition's tree (or none,
# with ideal clocks), so the path is set to zero.
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set pending 0
set edited 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match "*timing_type : max_clock_tree_path;*" $line]} {
    set pending 2
  } elseif {$pending && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
    lset lines $index $line
    incr pending -1
    incr edited
  }
}
if {$edited != 2} {
  error "$view: the clock tree path was not found"
}
set stream [open $view w]
puts -nonewline $stream [join $lines \n]
close $stream
