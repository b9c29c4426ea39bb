# Writes the copy of the partition's abstract that the top's flow reads: the
# same macro without the obstruction on the partition's top routing layer.
# That layer stays blocked over every instance by a routing obstruction of
# the top (flow/top/floorplan.tcl).
#
# The global router treats the layer above a block's top obstruction as
# blocked too: with the partition's obstruction on M6 it saw no M7 over the
# partitions, routed every net between the strip and a partition's far edge
# on M3 and M5 over the blocks, and overflowed by 257,643 (runs/top-route.rst).
# With the obstruction given at the top level instead, M7 over the partitions
# is free in its model, as it is in the layout.
#
# usage: tclsh flow/top/routing_abstract.tcl SOURCE.lef TARGET.lef LAYER

lassign $argv source target layer

set input [open $source]
set lines [split [read $input] \n]
close $input

set kept {}
set in_obs 0
set skipping 0
set removed 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set skipping [expr {$name eq $layer}]
    if {$skipping} {
      incr removed
    }
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$removed != 1} {
  puts stderr "routing_abstract: expected one obstruction on $layer in $source, found $removed"
  exit 1
}

set output [open $target w]
puts -nonewline $output [join $kept \n]
close $output
