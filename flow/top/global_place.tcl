source flow/top/setup.tcl

load_checkpoint pdn
set_layout_dont_use
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]

# The top's own logic is held in the strip for global placement by blockages
# over the rest of the core. Left free, the placer pulled the register file and
# part of its read multiplexer into the northern channel towards the AXI ports,
# and their paths crossed a partition twice. The blockages go once the logic
# is placed, so that port and repair buffers can use the channels and margins.
lassign [strip_bounds] strip_low strip_high
set core [$block getCoreArea]
set blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [ord::microns_to_dbu $strip_low]] \
  [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $strip_high] [$core xMax] [$core yMax]]]

global_placement -timing_driven -density $place_density

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_summary global_place

global_connect
write_checkpoint global_place
