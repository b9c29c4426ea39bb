proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net's sinks as {distance x y iterm}, with the distance from its
# driver; memories and partitions keep their place on the tree
proc sinks_of {net} {
  lassign [center [[driver_of $net] getInst]] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [center [$iterm getInst]] x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  return $sinks
}

# nets that reach a register's clock pin from a clock buffer, branch nets
# of the tree among them
proc clock_leaf_nets {} {
  set leaf_nets {}
  foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaf_nets [$net getName] $net
  }
  return $leaf_nets
}

# a new leaf buffer at the centre of the given sinks {distance x y iterm}
set clock_leaf_buffers 0
proc clock_buffer_for {net_name sinks buffer_cell prefix} {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach sink $sinks {
    lassign $sink - x y iterm
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $buffer_cell \
    -location $location -buffer_name ${prefix}_clkbuf_$::clock_leaf_buffers -net_name ${prefix}_clknet_$::clock_leaf_buffers
  incr ::clock_leaf_buffers
}

# Sinks more than reach (um) from their buffer are grouped into clusters of
# at most cluster (um) across, each of which gets a buffer at its centre.
# Returns the nets that were split.
proc split_far_clock_sinks {leaf_nets reach cluster buffer_cell prefix} {
  set reach [ord::microns_to_dbu $reach]
  set cluster_size [ord::microns_to_dbu $cluster]
  set split {}
  set first $::clock_leaf_buffers
  dict for {name net} $leaf_nets {
    set far [lmap sink [sinks_of $net] { if {[lindex $sink 0] <= $reach} continue; lrange $sink 1 end }]
    if {![llength $far]} continue
    dict set split $name $net
    set far [lsort -integer -index 1 [lsort -integer -index 0 $far]]
    while {[llength $far]} {
      lassign [lindex $far 0] seed_x seed_y
      set members {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {abs($x - $seed_x) <= $cluster_size && abs($y - $seed_y) <= $cluster_size} {
          lappend members [list 0 {*}$sink]
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      clock_buffer_for $name $members $buffer_cell $prefix
    }
  }
  puts "clock leaves: [dict size $split] nets with far sinks, [expr {$::clock_leaf_buffers - $first}] buffers beside them"
  return $split
}

# x of each strap of the net on the layer outside the macros, with the rows
# that it spans, as {x y_min y_max} in dbu
proc strap_columns {net_name layer_name} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y_min [$box yMin]
      set y_max [$box yMax]
      set over_macro 0
      foreach macro $macros {
        if {$x > [$macro xMin] && $x < [$macro xMax] && $y_max > [$macro yMin] && $y_min < [$macro yMax]} {
          set over_macro 1
        }
      }
      if {!$over_macro} {
        lappend columns [list $x $y_min $y_max]
      }
    }
  }
  return $columns
}

# A rail between two straps a pitch apart is fed from both ends, and one
# that ends at a memory from one end only, which at a quarter pitch from its
# strap drops as much as a fed rail at its middle. Clock buffers on a rail
# fed from one end and farther than a quarter pitch from its strap are
# moved onto that strap; the caller legalizes.
proc move_clock_buffers_to_straps {net_name layer_name pitch} {
  set pitch [ord::microns_to_dbu $pitch]
  set columns [strap_columns $net_name $layer_name]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    lassign [center $inst] x y
    set west inf
    set east inf
    foreach column $columns {
      lassign $column strap_x y_min y_max
      if {$y < $y_min || $y > $y_max} continue
      if {$strap_x <= $x && $x - $strap_x < $west} {
        set west [expr {$x - $strap_x}]
      }
      if {$strap_x > $x && $strap_x - $x < $east} {
        set east [expr {$strap_x - $x}]
      }
    }
    if {$west + $east <= 1.01 * $pitch} continue
    set distance [expr {min($west, $east)}]
    if {$distance == inf || $distance <= $pitch / 4} continue
    set strap_x [expr {$west < $east ? $x - $west : $x + $east}]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {round($strap_x - [[$inst getMaster] getWidth] / 2)}] $bottom
    incr moved
  }
  puts "clock buffers: $moved moved onto a strap of $net_name"
}
