source flow/load.tcl

# the partition's abstract as the top reads it (flow/top/routing_abstract.tcl)
proc block_lef {name} {
  return $::output_dir/${name}_routing.lef
}

set partition_name [lindex $synth_blackboxes 0]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# partitions from north to south, and the strip between the second and third
proc partitions_north_to_south {} {
  set partitions [instances_of $::partition_name]
  return [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
}

proc strip_bounds {} {
  set partitions [partitions_north_to_south]
  set low [[[lindex $partitions 2] getBBox] yMax]
  set high [[[lindex $partitions 1] getBBox] yMin]
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

