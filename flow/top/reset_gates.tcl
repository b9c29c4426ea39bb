# Reset gates beside their registers, after global placement.
#
# A register with a synchronous reset takes it through a gate on its D input,
# whose other input is the data. Where the data comes from a partition pin
# far from the register, the placer may put that gate anywhere along the data
# wire, and beside the pin the reset has to run out to it and back: from the
# strip to the status registers' gates at the die's north edge that is twice
# 215 um, on wires whose extracted load is well above the global routes'
# estimate.
#
# place_reset_gates_at_registers takes the worst path from each reset
# synchronizer's last stage to every endpoint that it reaches. Where the last
# cell of that path that is not a buffer reaches a standard cell's endpoint
# pin alone, directly or through buffers of one load each, and stands more
# than reset_gate_reach (um) from it, the cell moves onto the endpoint's cell, and the legalizer of the place stage puts it on a free site
# near there. The buffers on those paths are removed, so that the electrical
# repair that follows builds the reset's buffer tree from the placed loads.

set reset_gate_reach 20.0

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_centre_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

# the buffers that a reset path passes through
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc place_reset_gates_at_registers {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::reset_gate_reach]
  set starts {}
  foreach pattern $::synchronizer_flops {
    if {![string match *stage_second* $pattern]} continue
    foreach pin [get_pins -quiet $pattern/Q*] {
      if {[get_property $pin direction] eq "output"} {
        lappend starts $pin
      }
    }
  }
  if {![llength $starts]} {
    error "no reset synchronizer output matches [join $::synchronizer_flops]"
  }
  set gates 0
  set paths 0
  set buffers {}
  foreach start $starts {
    foreach path_end [find_timing_paths -from $start -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      incr paths
      set pins [[$path_end path] pins]
      set end [sta::sta_to_db_pin [lindex $pins 0]]
      if {$end eq "NULL"} continue
      set end_inst [$end getInst]
      if {[[$end_inst getMaster] getType] ne "CORE"} continue
      # the first cell back from the endpoint that is not a buffer, past
      # buffers of one load each
      set gate_found 0
      foreach pin [lrange $pins 1 end] {
        set db [sta::sta_to_db_pin $pin]
        if {$db eq "NULL" || ![$db isOutputSignal]} continue
        set inst [$db getInst]
        if {!$gate_found} {
          set loads 0
          foreach iterm [[$db getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
            }
          }
          if {$loads != 1} {
            set gate_found 1
          } elseif {![is_buffer $inst]} {
            set gate_found 1
            lassign [inst_centre $inst] x y
            lassign [inst_centre $end_inst] end_x end_y
            if {[$inst getPlacementStatus] eq "PLACED" &&
                abs($x - $end_x) + abs($y - $end_y) > $reach} {
              move_centre_to $inst $end_x $end_y
              incr gates
            }
          }
        }
        if {[is_buffer $inst] && [$inst getPlacementStatus] eq "PLACED"} {
          dict set buffers [$inst getName] 1
        }
      }
    }
  }
  # an empty list would strip every buffer of the design
  set buffers [lsort [dict keys $buffers]]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "reset gates: $paths paths from [llength $starts] synchronizers, $gates gates moved onto their endpoints, [llength $buffers] buffers removed"
}
