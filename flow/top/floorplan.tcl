source flow/top/setup.tcl
source flow/scan_swap.tcl

suppress_message PPL 70

read_libraries
read_physical
read_verilog $output_dir/synth.v
link_design $design

swap_scan_flops $synchronizer_flops
read_constraints

# partition outline from its abstract
set partition [[ord::get_db] findMaster $partition_name]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# Partition origins sit on a 0.576 um grid, the common multiple of the M3 to M7
# track pitches, so that the partition's pins and straps fall on the top's tracks.
set grid 0.576
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# stacked from south to north: margin, channel, strip, channel
set partition_x [snap $margin $grid]
set partition_y {}
set y [snap $margin $grid]
foreach gap [list $channel $strip $channel 0] {
  lappend partition_y $y
  set y [snap [expr {$y + $partition_height + $gap}] $grid]
}
set partition_y [lreverse $partition_y]

set die_width [expr {ceil((2 * $partition_x + $partition_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil(([lindex $partition_y 0] + $partition_height + $margin) / $row_height - 1e-6) * $row_height}]

# The core stops 1.08 um inside the die, so that no strap of the grid runs under a port.
set inset 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions north to south, all R0
set instances [instances_of $partition_name]
if {[llength $instances] != 4} {
  error "expected four instances of $partition_name, found [llength $instances]"
}
foreach inst $instances y $partition_y {
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# The partition's top routing layer is blocked over each instance here, since
# the abstract that the top reads leaves that obstruction out
# (flow/top/routing_abstract.tcl).
set top_layer [[ord::get_db_tech] findLayer $partition_top_layer]
foreach inst $instances {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The layer above stays free over the partitions for straight runs between
# the channels, but a via down from it needs the blocked layer. The
# partitions' pins lie on their east and west edges, and the global router's
# cell at an edge spans both sides of it, so the detailed router took tracks
# of that cell inside the edge and stepped down onto the blocked layer
# there, an unfixable short (runs/top-closure.rst). The layer above is
# blocked over a band at each of those edges: the edge cell's inside part
# and the first track outside it, whose via would touch the edge.
set via_layer [[ord::get_db_tech] findLayer $partition_via_layer]
set band_inside [ord::microns_to_dbu $partition_edge_band_inside]
set band_outside [ord::microns_to_dbu $partition_edge_band_outside]
foreach inst $instances {
  set box [$inst getBBox]
  foreach {low high} [list [expr {[$box xMin] - $band_outside}] [expr {[$box xMin] + $band_inside}] \
      [expr {[$box xMax] - $band_inside}] [expr {[$box xMax] + $band_outside}]] {
    odb::dbObstruction_create [ord::get_db_block] $via_layer $low [$box yMin] $high [$box yMax]
  }
}

# floorplan figures
set top_of [lmap y $partition_y { expr {$y + $partition_height} }]
foreach upper {0 2} {
  set gap [expr {[lindex $partition_y $upper] - [lindex $top_of [expr {$upper + 1}]]}]
  if {$gap > 10.0} {
    error [format "channel of %.3f um, above the 10 um allowed" $gap]
  }
}
puts [format "die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "partition %.3f x %.3f um" $partition_width $partition_height]
puts [format "margins west %.3f east %.3f north %.3f south %.3f um" $partition_x \
  [expr {$die_width - $partition_x - $partition_width}] [expr {$die_height - [lindex $top_of 0]}] [lindex $partition_y 3]]
puts [format "channels %.3f and %.3f um, strip %.3f um" \
  [expr {[lindex $partition_y 0] - [lindex $top_of 1]}] [expr {[lindex $partition_y 2] - [lindex $top_of 3]}] \
  [expr {[lindex $partition_y 1] - [lindex $top_of 2]}]]

write_checkpoint floorplan
