set design $::env(DESIGN)
source flow/platform.tcl
source flow/$design.tcl

read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Cells of a global placement are not yet on rows, so they may still lie in
# a halo, and their rails touch no grid. Those items wait for legalization.
set legalized [expr {[file rootname [file tail $::env(CHECKPOINT)]] ne "global_place"}]

proc verdict {name passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc skip {name detail} {
  puts [format "%-4s %-20s %s" SKIP $name $detail]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# instances by kind
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    lappend flops $inst
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# macros: count, orientation, flush with the south edge, facing pairs
set by_x {}
foreach inst $macros {
  dict set by_x [[$inst getBBox] xMin] $inst
}
set ordered {}
foreach x [lsort -integer [dict keys $by_x]] {
  lappend ordered [dict get $by_x $x]
}
verdict macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros of [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]"

set wrong {}
foreach {first second} $ordered {
  if {[$first getOrient] ne "MY"} {
    lappend wrong "[$first getName] [$first getOrient] (MY wanted)"
  }
  if {[$second getOrient] ne "R0"} {
    lappend wrong "[$second getName] [$second getOrient] (R0 wanted)"
  }
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "pairs are MY then R0, pins facing their channel"}]

set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    lappend wrong "[$inst getName] at y [microns [$box yMin]]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend wrong "[$inst getName] off the manufacturing grid"
  }
}
for {set index 1} {$index < [llength $ordered]} {incr index} {
  set left [[lindex $ordered [expr {$index - 1}]] getBBox]
  set right [[lindex $ordered $index] getBBox]
  if {[$right xMin] < [$left xMax]} {
    lappend wrong "[[lindex $ordered $index] getName] overlaps its neighbour"
  }
}
verdict macro_placement [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "inside the core, fixed, flush with the south edge, no overlap"}]

# channels between the macros of each pair
set widths {}
set channel_area 0.0
foreach {first second} $ordered {
  set width [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
  lappend widths [format %.3f $width]
  set channel_area [expr {$channel_area + $width * [microns [[$first getBBox] getDY]]}]
}
set good [expr {[llength $widths] == 2}]
foreach width $widths {
  if {abs($width - $macro_channel) > 0.001 || $width > 8.0} {
    set good 0
  }
}
verdict channel_width $good "channels $widths um (planned $macro_channel um)"

# keep-out: no cell inside a macro or its halo
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [lindex $keep_out 0] && [$cell_box xMin] < [lindex $keep_out 2] &&
        [$cell_box yMax] > [lindex $keep_out 1] && [$cell_box yMin] < [lindex $keep_out 3]} {
      lappend intruders [$cell getName]
    }
  }
}
if {$legalized} {
  verdict keep_out [expr {![llength $intruders]}] "[llength $intruders] cells within a macro halo of $macro_halo_x x $macro_halo_y um [lrange $intruders 0 4]"
  verdict legal_placement [expr {![catch {check_placement} message]}] [expr {[info exists message] && $message ne "" ? $message : "check_placement is clean"}]
} else {
  skip keep_out "global placement, [llength $intruders] cells still within a macro halo before legalization"
}

# utilization as the plan defines it, and the correlator's density
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
}
set free_area [expr {[area $core] - $macro_area - $channel_area}]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  verdict utilization 0 "the database holds no synthesized cell area"
} else {
  set planned [expr {[$property getValue] / $free_area}]
  verdict utilization [expr {abs($planned - $utilization) <= 0.005}] [format "%.1f%% (synthesized cells with scan flops %.1f um2 over %.1f um2; target %.1f%%)" \
    [expr {100 * $planned}] [$property getValue] $free_area [expr {100 * $utilization}]]
}

set buffer_left [[lindex $ordered 0] getBBox]
set buffer_left [$buffer_left xMin]
set placed_area 0.0
set correlator_area 0.0
set placed [expr {[llength $cells] && [[lindex $cells 0] getPlacementStatus] ne "NONE"}]
foreach cell $cells {
  if {[[$cell getMaster] getName] eq $tap_master} continue
  set box [$cell getBBox]
  set placed_area [expr {$placed_area + [area $box]}]
  if {[$box xMax] <= $buffer_left} {
    set correlator_area [expr {$correlator_area + [area $box]}]
  }
}
set region_area [expr {[microns [expr {$buffer_left - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set density [expr {$placed_area / $free_area}]
set correlator_density [expr {$correlator_area / $region_area}]
# Only a correlator denser than the rest loads the grid beyond its straps,
# so the bound is one-sided.
if {$placed} {
  verdict correlator_density [expr {$correlator_density - $density <= 0.05}] [format "correlator region %.1f%%, whole partition %.1f%% as placed (at most 5 points above)" \
    [expr {100 * $correlator_density}] [expr {100 * $density}]]
} else {
  verdict correlator_density 0 "cells are not placed yet"
}

# pins: edge and layer by interface
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set wanted_edge {in_* west clk west rst_n west out_* east metric_* north peak_* north ctrl_* north scan_* south test_mode south}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set edge ""
  dict for {pattern side} $wanted_edge {
    if {$edge eq "" && [string match $pattern $name]} {
      set edge $side
    }
  }
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {![llength $boxes]} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[edge_of $box] ne $edge} {
      lappend wrong "$name on [edge_of $box] ($edge wanted)"
    }
    if {[[$box getTechLayer] getRoutingLevel] > 6} {
      lappend wrong "$name on $layer"
    }
  }
}
verdict pin_sides [expr {![llength $wrong]}] "$signal_pins signal pins [expr {[llength $wrong] ? [lrange $wrong 0 5] : {on their edges, on M6 or below}}]"

# routing layers and supply straps
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[[$box getBlockVia] getTopLayer] getRoutingLevel] : [[$box getTechLayer] getRoutingLevel]}]
      if {$layer > 6} {
        lappend high [$net getName]
      }
    }
  }
}
set top_layer [lindex $routing_layers end]
set settings_ok [expr {[[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel] <= 6}]
set supply_layers [lsort -unique [lmap pin [[$block findBTerm VDD] getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
verdict routing_layers [expr {$settings_ok && ![llength $high] && $supply_layers eq "M6"}] \
  "signals routed on [join $routing_layers -], supply pins on $supply_layers, [llength [lsort -unique $high]] supply nets above M6"

# M6 tracks left free over the macro row for the 512-bit read bus
set row_bottom [[[lindex $ordered 0] getBBox] yMin]
set row_top [[[lindex $ordered 0] getBBox] yMax]
set blocked {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend blocked [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set clearance [expr {round((0.012 + 0.040) * $dbu)}]
set free_tracks 0
for {set track [expr {round(0.016 * $dbu)}]} {$track < $row_top} {incr track [expr {round(0.064 * $dbu)}]} {
  if {$track < $row_bottom} continue
  set open 1
  foreach span $blocked {
    if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
      set open 0
      break
    }
  }
  incr free_tracks $open
}
verdict bus_tracks [expr {$free_tracks >= 512}] "$free_tracks M6 tracks free of straps across the macro row (512 needed)"

# supplies: every supply pin of every instance on its net, each grid in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set options [expr {$legalized ? {} : {-floorplanning}}]
  set connected [expr {![catch {check_power_grid -net $net {*}$options} message]}]
  verdict grid_$net $connected [expr {$connected ? "in one piece, with its pins[expr {$legalized ? {} : {, cell rails left out}}]" : $message}]
}

# scan: every flop but the synchronizers' is a scan flop on scan_en, through
# the enable's port buffer and buffer tree once placement has added them
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    }
  }
}
set plain {}
set off_enable {}
set stitched 0
foreach inst $flops {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      lappend off_enable $name
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
    continue
  }
  set held 0
  foreach pattern $synchronizer_flops {
    if {[string match $pattern $name]} {
      set held 1
    }
  }
  if {!$held} {
    lappend plain $name
  }
}
verdict scan_flops [expr {![llength $plain] && ![llength $off_enable]}] \
  "[llength $flops] flops, [llength $plain] plain outside the synchronizers [lrange $plain 0 3], [llength $off_enable] scan flops off scan_en"

# scan chains: from each scan_in through SI and QN to its scan_out
# Port buffering, repair and hold fixing put buffers on a chain, so the trace
# looks through them for the next scan input or scan output.
proc scan_loads {net} {
  set inputs {}
  set outputs {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [[lindex $nets $index] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend outputs [$bterm getName]
      }
    }
  }
  return [list $inputs $outputs]
}

# A pattern may take 10 us to load at the 100 MHz shift, so a chain holds at
# most 1,000 flops.
set chain_limit 1000
if {!$stitched} {
  skip scan_chains "no scan input is connected yet, so no chain is traced"
} else {
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set next "NULL"
      lassign [scan_loads $net] inputs outputs
      foreach flop $inputs {
        incr length
        set next [[$flop findITerm QN] getNet]
      }
      foreach name $outputs {
        set end $name
      }
      if {$next eq "NULL" || $end ne ""} break
      set net $next
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at '$end'"
    }
    if {$length > $chain_limit} {
      lappend problems "chain $chain holds $length flops"
    }
  }
  verdict scan_chains [expr {![llength $problems] && [tcl::mathop::+ {*}$lengths] == $stitched}] "lengths $lengths of $stitched stitched flops, at most $chain_limit a chain [lrange $problems 0 3]"
}

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
