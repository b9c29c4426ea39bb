source flow/top/setup.tcl

load_checkpoint resize
set_layout_dont_use

# Global placement leaves some cells over the partitions, where detailed
# placement moves them up to 50 um to the nearest row. Repair therefore runs
# on the legal placement and is legalized again.
detailed_placement

# Repair buffers stay out of the east margin beside the partitions. A
# repeater that legalization moves there from a long wire over a partition
# has pins that only a horizontal step over the partition reaches, and the
# partitions leave the top no horizontal layer: 134 cells of the routing
# grid overflowed so (runs/top-global-route-edge.rst). The port buffers
# already in the margin are held where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin_cells 0
foreach partition [instances_of $partition_name] {
  set box [$partition getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setPlacementStatus FIRM
      incr margin_cells
    }
  }
}
puts "$margin_cells cells held in the east margin beside the partitions"

estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_summary place

global_connect
write_checkpoint place
