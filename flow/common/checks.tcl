# Landing checks on a placed level. Each proc returns the number of faults
# it found and prints one line for each.

# Reads an SDC and counts the names in it that match nothing. OpenSTA only
# warns about those, so its warning procedure is wrapped while the file is read.
proc check_sdc_names {file} {
  set ::check_unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::check_unmatched $message
    }
    ::sta::sta_warn_unchecked $id $message
  }
  set code [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$code} {
    puts "check: $file fails to read: $result"
    return 1
  }
  foreach message $::check_unmatched {
    puts "check: $file: $message"
  }
  return [llength $::check_unmatched]
}

# Endpoints without a clock, unclocked registers, loops and ports without
# a delay, in the mode the SDC just read sets up.
proc check_constrained {} {
  if {[check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay]} {
    return 0
  }
  puts "check: check_setup reports unconstrained or unclocked items"
  return 1
}

# Macros lie inside the core, overlap neither each other nor a row, are
# placed and fixed, and face their pin edge to the core's middle.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set orient [$inst getOrient]
    if {($west && $orient != "MY") || (!$west && $orient != "R0")} {
      puts "check: macro $name is $orient and turns its pins away from the lane logic"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other != $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        puts "check: macro $name overlaps [$other getName]"
        incr faults
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        puts "check: row [$row getName] runs under macro $name"
        incr faults
      }
    }
  }
  if {![llength $macros]} {
    puts "check: no macro found"
    incr faults
  }
  return $faults
}

# Every supply pin of every instance is on its supply net, and each supply
# net passes the grid check.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  foreach name {VDD VSS} {
    if {[$block findNet $name] == "NULL"} {
      puts "check: supply net $name is missing"
      incr faults
    } elseif {[catch {check_power_grid -net $name} result]} {
      puts "check: $name fails the grid check: $result"
      incr faults
    }
  }
  return $faults
}

# the SI pins and output ports that a net reaches, through buffers
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] == "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# Each chain runs from scan_in to scan_out through flops of one edge
# (SDFH for rising, SDFL for falling), and every scan flop is on one chain.
proc check_chains {edges} {
  set block [ord::get_db_block]
  set faults 0
  set seen {}
  set index 0
  foreach edge $edges {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while 1 {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        puts "check: chain $index splits or ends after $length flops: [llength $next] successors"
        incr faults
        break
      }
      lassign [lindex $next 0] kind next
      if {$kind == "port"} {
        if {$next != "scan_out\[$index\]"} {
          puts "check: chain $index ends on $next"
          incr faults
        }
        break
      }
      if {[dict exists $seen [$next getName]]} {
        puts "check: [$next getName] is on a chain twice"
        incr faults
        break
      }
      dict set seen [$next getName] $index
      if {![string match SDF${edge}* [[$next getMaster] getName]]} {
        puts "check: chain $index takes [$next getName], of the other edge"
        incr faults
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    puts "check: chain $index holds $length flops"
    incr index
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      puts "check: [$inst getName] is on no chain"
      incr faults
    }
  }
  return $faults
}
