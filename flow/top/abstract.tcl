source flow/top/setup.tcl

read_db $output_dir/route.odb
set block [ord::get_db_block]

# The partition's own abstract goes back into the routed database: its
# obstruction on the partition's top routing layer, which the routing copy
# left out, replaces the top's routing obstructions over the instances
# (flow/top/routing_abstract.tcl). Both cover the whole outline, so the
# routed wires keep to the same rule.
set stream [open [file join $build_dir $partition_name views $partition_name.lef]]
set lef [read $stream]
close $stream
set obstruction [regexp -inline {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $lef]
if {![regexp "LAYER $partition_top_layer ;\\s*((?:RECT\[^;\]*;\\s*)+)" $obstruction -> rects]} {
  error "no $partition_top_layer obstruction in the abstract of $partition_name"
}

set master [[ord::get_db] findMaster $partition_name]
set layer [[ord::get_db_tech] findLayer $partition_top_layer]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    error "$partition_name already has a $partition_top_layer obstruction"
  }
}
set added 0
foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
  odb::dbBox_create $master $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
  incr added
}

set removed 0
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[$box getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $blockage
    incr removed
  }
}
if {$removed != [llength [instances_of $partition_name]]} {
  error "expected one $partition_top_layer routing obstruction an instance, removed $removed"
}
puts "$partition_name: $added $partition_top_layer obstruction restored, $removed routing obstructions removed"

write_checkpoint abstract
