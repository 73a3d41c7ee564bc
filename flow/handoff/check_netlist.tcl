source flow/handoff/libraries.tcl

set handoff $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
sta::set_thread_count $::env(HANDOFF_THREADS)
suppress_msg 1212 1111

read_kit_libraries SS
set dir $handoff/$level
read_verilog $dir/$level.v
link_design $level
set copies [get_cells -quiet -filter "ref_name == pmon_accum" *]
puts "check: netlist $level ports [llength [get_ports *]] instances [llength [get_cells -hierarchical *]] copies [llength $copies]"

# parasitics of both levels, with the functional constraints only, to read each SPEF once
if {$mode eq "func"} {
  read_spef $dir/$level.spef
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $dir/pmon_accum.spef
  }

  # a driver without parasitics counts only where its net has a load; the tree's dummy loads
  # drive nothing
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set counts {unannotated 0 partial 0}
  set loaded {unannotated {} partial {}}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [sta::get_port_pin_error port [get_ports $name]]
      }

      # a partially annotated driver is followed by its loads without parasitics
      if {![$pin is_driver]} {
        continue
      }
      set loads 0
      set net [$pin net]
      if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          if {[[$pins next] is_load]} {
            incr loads
          }
        }
        $pins finish
      }
      if {$loads} {
        dict lappend loaded $section $name
      }
    } elseif {[string trim $line] ne ""} {
      puts "check: unparsed annotation line '$line'"
    }
  }
  foreach section {unannotated partial} {
    puts "check: parasitics $section [dict get $counts $section] with loads [llength [dict get $loaded $section]]"
    foreach name [lrange [dict get $loaded $section] 0 9] {
      puts "check: $section driver $name"
    }
  }
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $dir/$level.$mode.sdc
foreach clock [all_clocks] {
  puts "check: sdc $mode clock [get_name $clock] period [get_property $clock period] propagated [$clock is_propagated]"
}
