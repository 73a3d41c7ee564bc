# The partitions' registers stand at their clock pin's arrival plus the insertion delay inside,
# which their slow view states as the latest and earliest clock tree paths; the middle of the two
# is their centre.
proc partition_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $type in $view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc partition_sink_arrival {inside} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pmon_accum" *] -filter "name == clk"]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] + $inside}]
}

# The top's tree is balanced towards the partitions' registers, whose arrival it cannot change
# at the leaves, so the target is not raised to the latest branch as in the partition.
proc balance_top_tree {target} {
  report_sink_spread "before balancing"
  balance_clock_leaves $target 4.0 2 2
  balance_clock_leaves $target 2.0 3 1
  report_sink_spread "after balancing"
}

# every buffer and clock gate of the clock tree, each with the sinks below it
proc clock_cell_sinks {} {
  set map [dict create]
  dict for {name arrival} [clock_sink_arrivals] {
    set pin [get_pins $name]
    for {set level 0} {$level < 40} {incr level} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net == ""} {
        break
      }
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver == ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
        break
      }
      dict lappend map [get_full_name $cell] $name
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] 0]
      if {$pin == ""} {
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      }
    }
  }
  return $map
}

# The tree builder puts chains of delay buffers in front of branches that its own estimate finds
# early. Where the sinks below such a buffer come out later than the target by more than the
# margin on average, the buffer is taken out again, and the chains are walked until none is left
# so.
proc remove_late_delay_buffers {target margin} {
  set block [ord::get_db_block]
  set map [clock_cell_sinks]
  set removed 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set before $removed
    foreach name [lsort -dictionary [dict keys $map]] {
      if {![string match delaybuf_* $name] || [leaf_mean [dict get $map $name]] <= $target + $margin} {
        continue
      }
      set buffer [$block findInst $name]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      dict unset map $name
      estimate_parasitics -placement
      incr removed
      puts "clock: $name taken out"
    }
    if {$removed == $before} {
      break
    }
  }
  set cones {}
  dict for {name sinks} $map {
    if {[string match delaybuf_* $name]} {
      lappend cones [list $name [leaf_mean $sinks] [llength $sinks]]
    }
  }
  foreach cone [lrange [lsort -real -index 1 -decreasing $cones] 0 2] {
    puts [format "clock: delay buffer %s kept, %d sinks below it at %.1f ps" {*}[list [lindex $cone 0] [lindex $cone 2] [lindex $cone 1]]]
  }
  puts [format "clock: %d delay buffers of the tree builder taken out against %.1f ps and %.1f ps margin" \
    $removed $target $margin]
  return $removed
}

# Register clock pins farther than limit um from the buffer of their leaf net (clkbuf_leaf_*)
# move to the nearest leaf buffer of the same tree, when that one is within the limit.
proc move_far_clock_sinks {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  dict for {root drivers} $leaves {
    foreach driver $drivers {
      lassign [$driver getLocation] dx dy
      set net [[$driver findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] sx sy
        set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
        if {$distance <= $limit} {
          continue
        }
        set best ""
        set best_distance $limit
        foreach other $drivers {
          lassign [$other getLocation] ox oy
          set other_distance [expr {(abs($sx - $ox) + abs($sy - $oy)) / double($dbu)}]
          if {$other != $driver && $other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best == ""} {
          puts [format "clock: %s/%s is %.1f um from %s, and no leaf of %s is within %.1f um" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance [$driver getName] $root $limit]
          continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "clock: %s/%s moves from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$driver getName] $distance [$best getName] $best_distance]
        incr moved
      }
    }
  }
  puts "clock: $moved clock sinks moved to a nearer leaf"
  return $moved
}
