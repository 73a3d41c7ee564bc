# placement and pin shapes as they stand
proc eco_placement {} {
  set placement [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set placement [$inst getName] [list [$master getName] [$master getWidth] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placement
}

# A threshold-voltage twin keeps the pin shapes of its cell, so a net changes only where a pin
# is added, removed or moved, and swapped cells keep their wires.
proc eco_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# The fillers come out first. Left in, they make the legalizer take every cell of the database as
# movable (DPL-0037), and it stops where they leave no free site (DPL-0036). The global router is
# then told of every later edit.
proc eco_begin {} {
  remove_fillers
  set ::eco_placement_before [eco_placement]
  set ::eco_connections_before [eco_connections]
  global_route -start_incremental
}

# a delay cell before each named endpoint
proc eco_insert_delay {pins master} {
  foreach pin $pins {
    insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name eco_hold_
    puts "eco: [eco_driver $pin] ($master) before $pin"
  }
}

proc eco_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}

# load pins over the slew limit
proc eco_slew_violators {corner} {
  tee -quiet -variable report [list report_check_types -max_slew -violators -corner $corner]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[get_property [get_pins $name] direction] == "input"} {
      lappend pins $name
    } else {
      puts "eco: $name is a driver over the slew limit and is left as it is"
    }
  }
  return $pins
}

# Loads over the slew limit at the end of a long wire get a repeater halfway along it, because a
# stronger driver does not shorten the wire whose resistance sets the slew. The loads of one net
# share one repeater, placed halfway between the driver and their centre, so that the driver's
# load does not grow by a repeater a pin.
proc eco_buffer_slew {pins master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_net [dict create]
  foreach pin [lsort -unique $pins] {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net loads} $by_net {
    set from [[sta::sta_to_db_inst [get_cells [eco_driver [lindex $loads 0]]]] getLocation]
    set x 0.0
    set y 0.0
    foreach pin $loads {
      set to [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation]
      set x [expr {$x + [lindex $to 0]}]
      set y [expr {$y + [lindex $to 1]}]
    }
    set x [expr {([lindex $from 0] + $x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {([lindex $from 1] + $y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] -buffer_name eco_slew_
    puts "eco: [eco_driver [lindex $loads 0]] ($master) at ($x, $y) um on $net before [llength $loads] loads: $loads"
  }
}

# Every cell that kept its width and place is LOCKED while the legalizer runs, so only new and
# resized cells move, and PLACED again afterwards.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $::eco_placement_before [$inst getName]]} {
      continue
    }
    set before [lrange [dict get $::eco_placement_before [$inst getName]] 1 end]
    if {$before == [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# cells added by the round
proc eco_inserted {} {
  set inserted [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] != "CORE_SPACER" && ![dict exists $::eco_placement_before [$inst getName]]} {
      dict set inserted [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $inserted
}

# signal nets whose pins changed
proc eco_changed_nets {} {
  set changed {}
  dict for {name pins} [eco_connections] {
    if {![dict exists $::eco_connections_before $name] || [dict get $::eco_connections_before $name] != $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# The wires of every changed net are destroyed, because the detailed router leaves a net that has
# wiring as it is for its first three passes, and an old wire ends where a pin used to be.
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $names] nets changed, wires of $destroyed destroyed"
}

# Routing of the changed nets. The router can stop on a pin without an access point (DRT-1231),
# often a scan input beside a new cell; that net's wire is destroyed too and the router runs
# again, up to eight times. Each run is an openroad of its own (route_script) on the database as
# this session leaves it, because a run that stops keeps the wiring it had made: in run clean-6
# each of three stopped runs left its partial routes behind, the next run started from 61, 196
# and 330 violations, and the last ended on those 330 after 64 passes. This session never routes,
# so each new run starts from the edits alone. A script given as plan runs after the global route,
# in the global scope, to change guides before the detailed router reads them. The database
# before routing is written to pre_db; the route script routes it, fills and saves the stage.
proc eco_route {pre_db route_script log_root {plan ""}} {
  global_route -end_incremental
  if {$plan != ""} {
    uplevel #0 $plan
  }
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    global_connect
    write_db $pre_db
    set log ${log_root}_$attempt.log
    set ::env(ECO_ROUTE_DB) $pre_db
    if {![catch {exec openroad -no_init -no_splash -exit $route_script >& $log} error]} {
      break
    }
    set handle [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins] || $attempt >= 8} {
      error "eco: detailed routing stopped, see $log ($error)"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst == "NULL"} {
        error "eco: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] loses its wire, since $pin had no access point"
    }
  }
  puts "eco: routed in attempt $attempt, log $log"
}

# violations that the detailed router's report lists
proc eco_violations {drc_report} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}

proc eco_write_inserted {file} {
  set handle [open $file w]
  dict for {name master} [eco_inserted] {
    puts $handle "$name $master"
  }
  close $handle
}
