source flow/top/setup.tcl

read_db $output_dir/tapcell.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells: followpins, M5 and M6 straps in the strip, channels and margins.
# Each M5 strap takes a via stack down to every followpin, and at a pitch of
# 2.16 um those stacks blocked so many M3 tracks that global routing did not
# converge, so M5 has the partition's pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5

# M7 pairs over the whole die. The first pair stands in the west margin and the
# last in the east margin, so the pitch is stretched to fit the die width.
set m7_width 0.544
set m7_spacing 0.96
set m7_offset 1.0
set m7_target_pitch 10.8
set m7_span [expr {$die_width - 2 * ($core_x + $m7_offset) - 2 * $m7_width - $m7_spacing}]
set m7_pitch [expr {$m7_span / round($m7_span / $m7_target_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry the bump current. VDD and VSS straps alternate every 3 um,
# each 2.0 um wide, the kit's widest (MAXWIDTH) at its 1.0 um wide-metal
# spacing, so that every 20 um pad covers three or more straps of its own
# rail. M8 and M9 are thin in this kit (about 0.34 ohm a square): with 1.6 um
# straps alternating every 5 um the drop at the partitions' pins reached 2.2%
# against the top's 1.8% (runs/top-route.rst), and with 1.8 um straps every
# 3 um 1.820% on VSS on the power virus (runs/top-detailed-route.rst). The
# first VDD strap is centred 2.5 um below and left of a bump's centre (25 um
# + 50 um steps). Offsets count to the centre of the first strap.
set top_width 2.0
set top_pitch 6.0
set first_centre [expr {fmod(25.0 - 2.5, $top_pitch)}]
while {$first_centre - $top_width / 2 < $core_x} {
  set first_centre [expr {$first_centre + $top_pitch}]
}
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset [expr {$first_centre - $core_y}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset [expr {$first_centre - $core_x}] -starts_with POWER

# Via arrays above M5 get explicit cut pitches: the default arrays break the
# V6 and V7 spacing of 45 nm and the M8 to M9 cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -macro -cells $partition_name -grid_over_boundary -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# deskew memories: M4 supply pins under the M5 straps
define_pdn_grid -name memories -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Over a partition the grid may hold only vias onto the partition's supply
# pins and the straps above its top routing layer. A top strap on that layer
# or below would short the partition's wiring, since the abstract that the
# top reads has no obstruction there (flow/top/routing_abstract.tcl).
set partition_boxes [lmap inst [instances_of $partition_name] { $inst getBBox }]
set pin_vias 0
set top_level [[[ord::get_db_tech] findLayer $partition_top_layer] getRoutingLevel]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set inside 0
      foreach partition $partition_boxes {
        if {[$box xMin] < [$partition xMax] && [$box xMax] > [$partition xMin]
            && [$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
          set inside 1
        }
      }
      if {!$inside} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
        if {[$bottom getRoutingLevel] < $top_level} {
          error "a $net via from [$bottom getName] lies over a partition"
        }
        if {[$bottom getRoutingLevel] == $top_level} {
          incr pin_vias
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
        error "a $net strap on [[$box getTechLayer] getName] lies over a partition"
      }
    }
  }
}
if {$pin_vias == 0} {
  error "no via reaches the partitions' supply pins on $partition_top_layer"
}
puts "grid over the partitions: $pin_vias vias onto their $partition_top_layer supply pins"

write_checkpoint pdn
