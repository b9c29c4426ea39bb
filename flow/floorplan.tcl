source flow/load.tcl
source flow/scan_swap.tcl

suppress_message PPL 70

read_libraries
read_physical
read_verilog $output_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops before the outline is sized
swap_scan_flops $synchronizer_flops
read_constraints

# outline from the planned utilization
set cell_area 0.0
set macro_by_name {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_by_name [$inst getName] $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macros {}
foreach name [lsort -dictionary [dict keys $macro_by_name]] {
  lappend macros [dict get $macro_by_name $name]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pairs [expr {[llength $macros] / 2}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set channel_area [expr {$pairs * $macro_channel * $macro_height}]
set free_area [expr {$cell_area / $utilization}]
if {[info exists frozen_core_width]} {
  # the outline fixed at RTL freeze holds for later netlists
  set core_width $frozen_core_width
} else {
  set core_width [expr {ceil(($free_area + $macro_area + $channel_area) / $core_height / $site_width) * $site_width}]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Symbol buffer: facing pairs flush with the south edge. The first macro of
# a pair is mirrored so that both pin edges face the channel between them.
set buffer_width [expr {[llength $macros] * $macro_width + $pairs * $macro_channel}]
set x [expr {$core_right - $east_width - $buffer_width}]
foreach {first second} $macros {
  place_macro -macro_name [$first getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $macro_width + $macro_channel}]
  place_macro -macro_name [$second getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $macro_width}]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
set buffer_left [expr {$core_right - $east_width - $buffer_width}]
set buffer_right [expr {$core_right - $east_width}]

# pins on their edges, spread evenly in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

proc spread_pins {names edge layer low high} {
  set pitch 0.048
  set offset 0.012
  set step [expr {($high - $low) / [llength $names]}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      west  { set location [list 0 $track]; set size {0.168 0.024} }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $track]; set size {0.168 0.024} }
      north { set location [list $track [expr {[$die yMax] / double($dbu)}]]; set size {0.024 0.168} }
      south { set location [list $track 0]; set size {0.024 0.168} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set middle [expr {($core_bottom + $core_top) / 2}]
set inputs [port_names {in_*}]
set half [expr {[llength $inputs] / 2}]
spread_pins [lrange $inputs 0 [expr {$half - 1}]] west $pin_layer_horizontal $core_bottom [expr {$middle - 0.5}]
spread_pins {clk rst_n} west $pin_layer_horizontal [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins [lrange $inputs $half end] west $pin_layer_horizontal [expr {$middle + 0.5}] $core_top
spread_pins [port_names {out_*}] east $pin_layer_horizontal $core_bottom $core_top
spread_pins [port_names {metric_* peak_* ctrl_*}] north $pin_layer_vertical $buffer_left $buffer_right
spread_pins [port_names {scan_* test_mode}] south $pin_layer_vertical $core_left $buffer_left

# taps, with rows cut back from the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# utilization as the plan defines it
set core_area [expr {$core_width * $core_height}]
set planned [expr {$cell_area / ($core_area - $macro_area - $channel_area)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, channels %.1f um2, utilization %.3f" \
  $core_width $core_height $cell_area $macro_area $channel_area $planned]

# kept for the floorplan check, which sees the database after repair
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

write_checkpoint floorplan
