# Builds a two-level buffer tree on a high-fanout net: a leaf buffer at the
# centre of the loads of each square tile, then a branch buffer at the
# centre of the leaves of each horizontal band. The resizer's own repair
# strings the buffers of such a net along one wire, which for the reset of
# a partition cost more than a cycle.

proc fanout_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc fanout_driver_input {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/A]
    }
  }
  error "fanout tree: no driver found on [$net getName]"
}

# groups pins by tile: width by height in um
proc fanout_groups {pins width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set column [expr {int([$box xMin] / ($width * $dbu))}]
    set row [expr {int([$box yMin] / ($height * $dbu))}]
    dict lappend groups "$column,$row" $pin
  }
  return $groups
}

proc fanout_tree {net leaf_cell tile branch_cell band} {
  set block [ord::get_db_block]
  set name [$net getName]
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]

  set leaves {}
  set index 0
  set prefix [regsub -all {[^A-Za-z0-9]+} $name _]
  dict for {key pins} [fanout_groups $loads $tile $tile] {
    insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $leaf_cell \
      -location [fanout_centre $pins] -buffer_name ${prefix}_leaf_buffer -net_name ${prefix}_leaf
    lappend leaves [fanout_driver_input [lindex $pins 0]]
    incr index
  }

  set branches 0
  set core_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
  dict for {key pins} [fanout_groups $leaves [expr {2 * $core_width}] $band] {
    insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $branch_cell \
      -location [fanout_centre $pins] -buffer_name ${prefix}_branch_buffer -net_name ${prefix}_branch
    incr branches
  }
  return [list [llength $loads] $index $branches]
}

# every signal net with more loads than the limit, clock nets aside, which
# the tree builder takes
proc fanout_trees {limit leaf_cell tile branch_cell band} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} {
        set clock 1
      }
    }
    if {$loads > $limit && !$clock} {
      lappend nets $net
    }
  }
  foreach net $nets {
    puts "fanout tree [$net getName]: [fanout_tree $net $leaf_cell $tile $branch_cell $band]"
  }
  return [llength $nets]
}
