# what each instance and net looked like before a repair
proc instance_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_state {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

proc record_layout_state {} {
  set block [ord::get_db_block]
  set ::instances_before {}
  foreach inst [$block getInsts] {
    dict set ::instances_before [$inst getName] [instance_state $inst]
  }
  set ::nets_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::nets_before [$net getName] [net_state $net]
  }
}

# Every net whose pins changed or moved loses its wire, so that the router
# takes it afresh and leaves the others as they are.
proc release_touched_wires {} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::instances_before $name] && [dict get $::instances_before $name] eq [instance_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_state $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires removed for the router"
}

# The detailed router can stop on a pin left with no access point
# (DRT-1231), on a net that the repair did not touch. That net loses its
# wire too, and the route runs again.
proc route_released_wires {args} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} error]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set released 0
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no pin $pin in the database"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr released
      }
    }
    if {!$released} {
      error $error
    }
    puts "eco: $released more wires removed for pins without an access point"
  }
  error "detailed route still stops on pins without an access point"
}
