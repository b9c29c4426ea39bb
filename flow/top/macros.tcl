source flow/top/setup.tcl

read_db $output_dir/floorplan.odb
set block [ord::get_db_block]

lassign [strip_bounds] strip_low strip_high

# The deskew memories stand in two back-to-back pairs west of the partitions'
# north pins, so that every pin edge faces open strip and the strip east of
# them is free for the control registers that feed those pins: the first of a
# pair keeps its west-edge pins, the second is mirrored (MY) so that its pins
# face east. Facing pairs round a channel of 8.64 um left that channel's nets
# no exit but north and south, and the global router took them up to 500 um
# round through the partition channels; a pair at two thirds of the die's
# width split the control registers in front of the north pins and overflowed
# there (runs/top-route.rst).
set memories [instances_of fakeregfile_64x64]
if {[llength $memories] != 4} {
  error "expected four fakeregfile_64x64, found [llength $memories]"
}
set width [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getHeight]]

# west end of the north pins of the partition south of the strip
set below [lindex [partitions_north_to_south] 2]
set pins_west {}
foreach iterm [$below getITerms] {
  set box [$iterm getBBox]
  if {[$box yMax] == [[$below getBBox] yMax] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    lappend pins_west [ord::dbu_to_microns [$box xMin]]
  }
}
if {![llength $pins_west]} {
  error "no north pin on [$below getName]"
}
set region_low [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set region_high [tcl::mathfunc::min {*}$pins_west]
set region [expr {$region_high - $region_low}]
set y [expr {round(($strip_low + $strip_high - $height) / 2 / 0.048) * 0.048}]
set locations {}
foreach share {0.375 0.875} {
  set centre [expr {$region_low + $share * $region}]
  lappend locations [expr {$centre - $memory_back_gap / 2 - $width}] [expr {$centre + $memory_back_gap / 2}]
}
puts [format "deskew memories west of the north pins, which start at %.3f um" $region_high]

foreach memory $memories x $locations orientation {R0 MY R0 MY} {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation $orientation -exact
  $memory setPlacementStatus FIRM
}

write_checkpoint macros
