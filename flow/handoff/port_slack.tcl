source flow/handoff/libraries.tcl

set handoff $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set sdc $::env(SDC)
sta::set_thread_count $::env(HANDOFF_THREADS)
suppress_msg 1212 1111

set accum_lib_dir ""
if {$level eq "pmon"} {
  set accum_lib_dir $handoff/pmon_accum
}
read_level_corners $level $handoff/$level/$level.v $handoff/$level/$level.spef $accum_lib_dir
foreach cell [get_cells -filter "ref_name == pmon_accum" *] {
  if {![$cell is_leaf]} {
    puts "check: [get_full_name $cell] linked as a module, not as its timing view"
    exit 1
  }
}

# The flow's constraints measure the built tree through the sign-off helper. The hand-off
# constraints set their own propagated clocks and need nothing else.
if {$::env(FLOW_CONSTRAINTS)} {
  set ::clock_tree_built 1
}
read_sdc $sdc
puts "check: read $sdc"

proc slack_text {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return none
  }
  return [format "%.1f" $value]
}

# The timer gives a port that connects to nothing a slack made of its delay alone, so such a
# port counts as having no path.
proc connected {port} {
  set net [[[sta::get_port_pin_error port $port] term] net]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return [expr {$count > 1}]
}

# every port, with its worst slack over both corners
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set slacks {none none}
  if {[connected $port]} {
    set slacks [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  puts "check: port [get_full_name $port] [get_property $port direction] [join $slacks]"
}

# worst setup and hold slack of each group at each corner, from its inputs and to its outputs
foreach group [split $::env(GROUPS) ";"] {
  lassign [split $group =] name patterns
  set ports [get_ports $patterns]
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  puts "check: members $name = [join [lsort $names]]"
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  foreach corner {SS FF} {
    foreach side {max min} check {setup hold} {
      set worst ""
      set count 0
      foreach {option members} [list -from $inputs -to $outputs] {
        if {![llength $members]} {
          continue
        }
        foreach end [find_timing_paths $option $members -corner $corner -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          incr count
        }
      }
      puts "check: group $name $corner $check [expr {$worst eq "" ? "none" : [slack_text $worst]}] $count"
    }
  }
}

# the whole level, so that a constraint off the port paths shows too
foreach corner {SS FF} {
  foreach side {max min} check {setup hold} {
    puts "check: group every endpoint $corner $check [slack_text [worst_slack -corner $corner -$side]] 1"
  }
}
puts "check: done"
