# Repair of the routed top on its extracted wires, then a detailed route of
# only the nets that the repair touched:
# - clock leaves: sinks far from their leaf buffer get a buffer of their own
#   beside them, and a leaf whose sinks still see a slow edge at the
#   typical corner hands its farther half to a second buffer;
# - slew, capacitance, setup and hold, with the reset inputs' hold timed as
#   shift mode times them.
source flow/top/setup.tcl
source flow/routed_parasitics.tcl

# Clock sinks farther than eco_clock_reach (um) from their leaf buffer get a
# buffer of their own for each cluster of at most eco_clock_cluster across;
# a leaf whose sinks see more than eco_clock_slew (ps) at the typical
# corner, 10 ps under the sign-off's limit, is split in two.
set eco_clock_reach 50
set eco_clock_cluster 40
set eco_clock_buffer BUFx12f_ASAP7_75t_SL
set eco_clock_slew 50
set eco_hold_margin 10

# Three corners: slow for setup, fast for hold and typical for the clock
# edges that the sign-off judges there.
set ::clock_tree_built 1
define_corners slow fast typical
foreach {corner kit_corner} {slow SS fast FF typical TT} {
  foreach vt {RVT LVT SLVT} {
    foreach file [cell_liberty $kit_corner $vt] {
      read_liberty -corner $corner $file
    }
  }
  foreach name $macro_masters {
    read_liberty -corner $corner [macro_liberty $name]
  }
  foreach name $synth_blackboxes {
    read_liberty -corner $corner [block_liberty $name $kit_corner]
  }
}
read_db $output_dir/abstract.odb
set block [ord::get_db_block]

# The functional constraints, with one change: shift mode bypasses the
# reset synchronizers and times both reset inputs on their own clocks like
# any other input, so their hold to the synchronizers' first stage, which
# the functional constraints leave out, is timed here from a zero input
# delay as in the shift constraints.
set stream [open constraints/$design.func.sdc]
set constraints [read $stream]
close $stream
set dropped [regsub -all -line {^set_false_path -hold -from \[get_ports (rst_n|axi_rst_n)\]$} $constraints "" constraints]
if {$dropped != 2} {
  error "expected the two reset inputs' hold exceptions in constraints/$design.func.sdc, found $dropped"
}
append constraints "\n" \
  "set_input_delay {*}\$core_outside -min 0 \[get_ports rst_n\]\n" \
  "set_input_delay {*}\$axi_outside -min 0 \[get_ports axi_rst_n\]\n"
set eco_sdc $output_dir/eco.sdc
set stream [open $eco_sdc w]
puts $stream "# written by flow/top/eco.tcl from constraints/$design.func.sdc"
puts -nonewline $stream $constraints
close $stream
read_sdc $eco_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_layout_dont_use
unset_dont_use [get_lib_cells $hold_cells]
unset_case_analysis [get_ports {scan_en test_mode}]

read_routed_parasitics abstract {slow fast typical}

source flow/eco_nets.tcl
record_layout_state

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers_clock -]
global_route -start_incremental

source flow/clock_leaves.tcl
set leaf_nets [clock_leaf_nets]
set split [split_far_clock_sinks $leaf_nets $eco_clock_reach $eco_clock_cluster $eco_clock_buffer eco]

# A leaf net, not split above, whose sinks see more than eco_clock_slew at
# the typical corner hands its farther half of sinks to a buffer at their
# centre. Upsizing its buffer was not enough: a leaf of 22 sinks across the
# strip's height went from 93 to 74 ps with the root buffer's cell, since
# its wire takes most of the edge.
set typical_keys(-scenes) typical
set typical [sta::parse_scenes_or_all typical_keys]
proc typical_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $transition $::typical max 0 2])}]
    }
  }
  return $worst
}
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || ![dict exists $leaf_nets [$net getName]] || [dict exists $split [$net getName]]} continue
  if {[typical_slew $pin] > $eco_clock_slew} {
    dict set slow_nets [$net getName] $net
  }
}
dict for {name net} $slow_nets {
  set sinks [lsort -integer -index 0 [sinks_of $net]]
  clock_buffer_for $name [lrange $sinks [expr {[llength $sinks] / 2}] end] $eco_clock_buffer eco
}
puts "clock leaves: [dict size $slow_nets] slow nets split in two"

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

release_touched_wires

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt
global_connect

report_summary eco
write_checkpoint eco
