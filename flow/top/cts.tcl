source flow/top/level.tcl
source flow/common/clock.tcl
source flow/top/clock.tcl
source flow/common/repair.tcl

open_top_stage 3_place
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would put the memories and the partitions on one tree and then delay every
# other branch to the partitions' own insertion delay. Instead the top's registers get their tree
# first, the memories hang on its leaves, and the partitions get a tree of their own from the port.
set memory_clock_pins [detach_macro_clocks fakeram*]
set partition_clock_pins [detach_macro_clocks pmon_accum]

strengthen_clock_gates

set_clock_wire_rc
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $buffers -sink_clustering_enable
attach_macro_clocks $memory_clock_pins clk

# The tree builder's clusters can reach far: in run clean-8 a leaf in the middle of the strip also
# clocked a symbol capture register at the west edge, 25 ps behind the rest through a repeater of
# its own. Such sinks move to the nearest leaf before balancing.
move_far_clock_sinks 40.0

set port_net [[$block findBTerm clk] getNet]

# Partitions' tree, built by hand: a root beside the port, a repeater, then a centre buffer above
# the middle of the row that splits into two arms and four leaves, one over each partition's clock
# pin, so that every pin sees the same buffers and the same wire lengths.
proc clock_buffer {name x y input} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set port_box [[$block findBTerm clk] getBBox]
set partition_x {}
set pin_y 0
foreach entry $partition_clock_pins {
  lassign $entry inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend partition_x [list $inst_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set pin_y [expr {[$box yMax] / double($dbu)}]
}
set partition_x [lsort -real -index 1 $partition_x]
set trunk_y [expr {$pin_y + 3.0}]
set centre [expr {([lindex $partition_x 0 1] + [lindex $partition_x end 1]) / 2.0}]
set port_x [expr {[$port_box xMax] / double($dbu)}]

set net [clock_buffer clock_partition_root [expr {$port_x + 2.0}] [expr {[$port_box yMin] / double($dbu)}] $port_net]
set net [clock_buffer clock_partition_repeater [expr {($port_x + $centre) / 2.0}] $trunk_y $net]
set net [clock_buffer clock_partition_centre $centre $trunk_y $net]
set west_x [expr {([lindex $partition_x 0 1] + [lindex $partition_x 1 1]) / 2.0}]
set east_x [expr {([lindex $partition_x 2 1] + [lindex $partition_x 3 1]) / 2.0}]
set arms [list [clock_buffer clock_partition_west $west_x $trunk_y $net] [clock_buffer clock_partition_east $east_x $trunk_y $net]]
set index 0
foreach entry $partition_x {
  lassign $entry inst_name x
  set leaf [clock_buffer clock_partition_leaf_$index $x $trunk_y [lindex $arms [expr {$index / 2}]]]
  [[$block findInst $inst_name] findITerm clk] connect $leaf
  incr index
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partitions' registers stand at the pin's arrival plus the insertion delay that their view
# states. Whichever side is early gets delay at its root, so the top's registers and memories
# meet the partitions' registers.
set inside [partition_insertion $::env(ABSTRACT_DIR)/pmon_accum_SS.lib]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == pmon_accum" *] -filter "name == clk"]
proc partition_arrival {} {
  return [partition_sink_arrival $::inside]
}
proc top_arrival {} {
  return [mean_sink_arrival]
}
puts [format "clock: top sinks %.1f ps, partition sinks %.1f ps (%.1f inside)" [top_arrival] [partition_arrival] $inside]

set x [expr {[$port_box xMax] + 4 * $dbu}]
set y [$port_box yMin]

# The input pin of the first cell on the way from the clk port to the partitions' root: the root
# itself, or the first balance buffer or repeater in front of it.
proc partition_head {} {
  global block
  set port_net [[$block findBTerm clk] getNet]
  set iterm [[$block findInst clock_partition_root] findITerm A]
  while {[$iterm getNet] != $port_net} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock: no buffer chain from the clk port to clock_partition_root"
    }
    set iterm [$driver findITerm A]
  }
  return $iterm
}

# a side's balance buffer at the port
proc root_balance_buffer {side} {
  global block
  set head [partition_head]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![regexp {^clock_balance_[0-9]+$} [[$iterm getInst] getName]]} {
      continue
    }
    if {($side == "partitions") == ([$iterm getId] == [$head getId])} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer at the port in front of the early side: the partitions' chain, or every other load of
# the port. The partitions' side is found from its root, so that a buffer put in front of it
# earlier is not taken for a top load. The loop stops when the two sides meet within 8 ps or when
# the early side becomes the late one; a last buffer that leaves the two further apart than they
# were before it is taken out again, so the buffers never climb on both sides in turn.
proc balance_roots {} {
  global block dbu x y
  set top [top_arrival]
  set partitions [partition_arrival]

  # A late side first gives back a balance buffer of its own, nearest the port. In run clean-8 the
  # top was late after its leaves were balanced, and a buffer in front of the partitions moved
  # every sink 25 ps later, which the leaves could no longer follow.
  while {abs($top - $partitions) >= 8.0} {
    set before [expr {$top - $partitions}]
    set late_side [expr {$before > 0 ? "top" : "partitions"}]
    set buffer [root_balance_buffer $late_side]
    if {$buffer == ""} {
      break
    }
    set name [$buffer getName]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] != $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set top [top_arrival]
    set partitions [partition_arrival]
    puts [format "clock: %s taken out before the %s, top sinks %.1f ps, partition sinks %.1f ps" \
      $name $late_side $top $partitions]
    if {$before * ($top - $partitions) < 0} {
      break
    }
  }

  set added [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_balance_[0-9]+$}]]
  set start $added
  set index 0
  set early_side [expr {$top < $partitions ? "top" : "partitions"}]
  while {$added < $start + 20 && abs($top - $partitions) >= 8.0} {
    while {[$block findInst clock_balance_$index] != "NULL"} {
      incr index
    }
    set head [partition_head]
    if {$early_side == "top"} {
      set loads {}
      foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm getId] != [$head getId]} {
          lappend loads $iterm
        }
      }
    } else {
      set loads [list $head]
    }
    set input [[lindex $loads 0] getNet]
    set output [clock_buffer clock_balance_$index [expr {$x / double($dbu) + 2.0 * ($index % 10)}] [expr {$y / double($dbu) + 1.0 * ($index / 10)}] $input]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    estimate_parasitics -placement
    set before [expr {$top - $partitions}]
    set top [top_arrival]
    set partitions [partition_arrival]
    set after [expr {$top - $partitions}]
    puts [format "clock: balance buffer clock_balance_%d before the %s, top sinks %.1f ps, partition sinks %.1f ps" \
      $index $early_side $top $partitions]
    if {$before * $after < 0} {
      if {abs($after) > abs($before)} {
        set buffer [$block findInst clock_balance_$index]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] != $buffer} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set top [top_arrival]
        set partitions [partition_arrival]
        puts [format "clock: clock_balance_%d taken out again, it overshot; top sinks %.1f ps, partition sinks %.1f ps" \
          $index $top $partitions]
      } else {
        incr added
      }
      break
    }
    incr added
  }
  return $added
}
remove_late_delay_buffers [sink_arrival_quantile 0.5] 6.0
balance_roots

# The balance buffers stand at the port, and the register tree's roots may be far from it. Long
# clock wires are repeated, so that every branch is dominated by cell delay and the balance made
# at the slow corner holds at the fast one; the partitions' trunk has no segment that long.
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement
set added [balance_roots]
puts [format "clock: %d balance buffers, top sinks %.1f ps, partition sinks %.1f ps" $added [top_arrival] [partition_arrival]]

# every leaf of the top's tree towards the partitions' registers, once the tree is legal and
# again once the delay buffers that this adds are
detailed_placement
estimate_parasitics -placement
balance_top_tree [partition_arrival]
remove_late_delay_buffers [partition_arrival] 6.0
set added [balance_roots]
detailed_placement
estimate_parasitics -placement

# A root buffer given back moves the whole top earlier, and in run clean-9 the leaves that were
# already early (symbol hops and captures at 314 ps against 331 ps) could not follow without a
# delay buffer. One more pass may add them, and they are legalized before the last pass.
balance_top_tree [partition_arrival]
detailed_placement
estimate_parasitics -placement
set clock_balance_insert 0
balance_top_tree [partition_arrival]
detailed_placement
estimate_parasitics -placement
report_sink_spread "tree held"
puts [format "clock: %d balance buffers, top sinks %.1f ps, partition sinks %.1f ps" $added [top_arrival] [partition_arrival]]
set_clock_cells_status LOCKED
foreach pin $partition_pins {
  puts [format "clock: %s late arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_summary $report_dir/cts_clock_tree.rpt

# the constraints again with the tree in place, so that port delays count from the registers'
# mean arrival
set ::clock_tree_built 1
read_flow_sdc
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_hold_listed cts -hold_margin 10

# The symbol bus's hold buffers crowd the north-west corner beside its input buffers: in run
# clean-4 about 2,000 of them stood within 20 um of the west edge in the strip, filling up to 90%
# of a 10 um tile, and the global route overflowed there. They take a site of padding on each side
# there, so that legalization spreads them into the half-empty rows beside.
set block [ord::get_db_block]
set corner_holds {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[string match hold* [$inst getName]] && $x < [$block micronsToDbu 20.0] && $y > [$block micronsToDbu 160.0]} {
    lappend corner_holds [$inst getName]
  }
}
puts "hold: [llength $corner_holds] buffers in the north-west corner padded"
set_placement_padding -instances [get_cells $corner_holds] -left 1 -right 1
detailed_placement
check_placement -verbose
set_clock_cells_status PLACED
estimate_parasitics -placement

report_stage cts
report_clock_summary $report_dir/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/cts_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $report_dir/cts_hold.rpt
save_stage 4_cts
