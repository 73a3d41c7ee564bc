# Clock nets are estimated with M5's resistance and capacitance, which the tree uses, not the
# kit's average. The values are the kit's own for M5: set_wire_rc -layer reads the LEF, which
# has none, and gives zero.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 1.93005e-02 -capacitance 1.71593e-01
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# clock pins of the macros whose master matches the pattern, taken off their nets
proc detach_macro_clocks {pattern} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# where the clock of a net comes from: the clock port's name, or gate when it passes a clock gate
proc clock_net_source {net} {
  for {set depth 0} {$depth < 400} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return none
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return gate
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next == "NULL"} {
      return none
    }
    set net $next
  }
  return none
}

# Leaf buffers of the port's tree that are not behind a clock gate and drive register clock pins
proc free_clock_leaves {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver "NULL"
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver == "NULL" || $sinks == 0} {
      continue
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst] || ![string match BUF* [[$inst getMaster] getName]] || [clock_net_source $net] != $port} {
      continue
    }
    lappend leaves $inst
  }
  return $leaves
}

proc instance_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Each macro's detached clock pins get a buffer of their own, a twin of the nearest free leaf
# buffer, fed from that leaf's input net, so they stand one buffer below the same branch as
# the flops around them. The pins are 25 fF each, too heavy to hang on a leaf directly.
proc attach_macro_clocks {detached port} {
  set block [ord::get_db_block]
  set leaves [free_clock_leaves $port]
  if {![llength $leaves]} {
    error "clock: no leaf of the register tree for the macro clock pins"
  }
  set by_macro {}
  foreach entry $detached {
    lassign $entry inst_name pin_name
    dict lappend by_macro $inst_name $pin_name
  }
  set index 0
  dict for {inst_name pin_names} $by_macro {
    set macro [$block findInst $inst_name]
    set x 0
    set y 0
    foreach pin_name $pin_names {
      set box [[$macro findITerm $pin_name] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pin_names]}]
    set y [expr {$y / [llength $pin_names]}]
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best == "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [instance_input_net $best]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin_name $pin_names {
      [$macro findITerm $pin_name] connect $net
    }
    # beside the macro's clock pins, on the core side; detailed placement legalizes it
    set macro_box [$macro getBBox]
    set core [$block getCoreArea]
    set bx [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? [$macro_box xMax] + 1350 : [$macro_box xMin] - 1350 - [[$best getMaster] getWidth]}]
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "clock: [llength $detached] macro clock pins on $index buffers beside [llength $leaves] free leaves"
}

# Late arrival at the slow corner of the edge that a sink acts on. The falling-edge registers of
# the memory inputs count from the falling edge, whose arrival differs from the rising one by
# the difference of the tree's rise and fall delays.
proc sink_arrival {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDFL|DFFL)} $cell]} {
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
    return [expr {[get_property $pin arrival_max_fall] - $half_period}]
  }
  return [get_property $pin arrival_max_rise]
}

# register and macro clock pins reached by the clock, each with the late arrival of its active
# edge at the slow corner; kind is flop, macro or all
# The partitions' clock pins are not sinks: their registers lie behind them. Only clk's
# registers count, so the register port's flops stay out.
proc clock_sink_arrivals {{kind all}} {
  set arrivals {}
  set pins {}
  if {$kind != "macro"} {
    set pins [get_pins -of_objects [get_cells -quiet [all_registers -clock [get_clocks clk]] -filter "ref_name != pmon_accum"] \
      -filter "is_clock==1"]
  }
  if {$kind != "flop"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] != "pmon_accum"} {
        lappend pins {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"]
      }
    }
  }
  foreach pin $pins {
    set arrival [sink_arrival $pin]
    if {$arrival != "" && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc mean_sink_arrival {} {
  set arrivals [dict values [clock_sink_arrivals]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Buffers between the clock port and the tree's root until the mean late arrival at the slow
# corner is within half a buffer's delay of the target, with the 5% late derate applied to it.
proc pad_clock_root {port target cell} {
  set late_target [expr {$target * 1.05}]
  set added 0
  set mean [mean_sink_arrival]
  puts [format "clock: mean late arrival %.1f ps against %.1f" $mean $late_target]
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step 0.0
  while {$mean + $step / 2 < $late_target && $added < 12} {
    set net [[$bterm getNet] getName]
    insert_buffer -net [get_nets $net] -buffer_cell $cell -location [list [expr {$x / double($dbu) + 2.0 + $added}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_root_delay_$added -net_name clock_root_delay_$added
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_sink_arrival]
    set step [expr {$mean - $previous}]
    puts [format "clock: root delay %d, mean late arrival %.1f ps" $added $mean]
  }
  puts [format "clock: %d root delay buffers, mean late arrival %.1f ps" $added $mean]
  return $added
}

# insertion delay of the sinks by kind: registers and macro clock pins
proc report_clock_summary {file} {
  set handle [open $file w]
  foreach kind {flop macro} {
    set values [dict values [clock_sink_arrivals $kind]]
    if {![llength $values]} {
      puts $handle "$kind sinks 0"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $handle [format "%-6s sinks %5d  late arrival min %.1f mean %.1f max %.1f ps" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  close $handle
  puts [exec cat $file]
}

# clock pins of the registers and macros, grouped by the cell that drives their net
# clock pins of the registers and macros, grouped by the buffer or clock gate that lies depth
# stages above them (1 for the driver of their own net)
proc clock_leaves {{depth 1}} {
  set leaves {}
  dict for {name arrival} [clock_sink_arrivals] {
    set pin [get_pins $name]
    set driver_cell ""
    for {set level 0} {$level < $depth} {incr level} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net == ""} {
        break
      }
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver == ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|ICG)} $master]} {
        break
      }
      set driver_cell $cell
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] 0]
      if {$pin == ""} {
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      }
    }
    if {$driver_cell != "" && $level == $depth} {
      dict lappend leaves [get_full_name $driver_cell] $name
    }
  }
  return $leaves
}

proc leaf_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sink_arrival [get_pins $pin]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# masters a leaf driver may take: buffers or clock gates of the kit's sizes in all three
# threshold voltages, without the weak sizes that the flow bars; on a routed database only the
# same size, whose outline and pins are the same
set clock_balance_same_size 0

# A new width loads the branch above and moves the leaf's siblings, and it must be legalized,
# so a threshold voltage swap is preferred unless a new size comes nearer by this much (ps).
set clock_balance_resize_cost 3.0
set clock_balance_high 0.0
set clock_balance_insert 1
set clock_balance_parasitics placement
set clock_balance_count 0
proc leaf_masters {master} {
  set db [ord::get_db]
  if {$::clock_balance_same_size} {
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> sizes
  } elseif {[string match ICG* $master]} {
    set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  } else {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  }
  # sizes within three steps of the present one, which is where the answer lies and keeps the
  # search short
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> present
  set index [lsearch -exact $sizes $present]
  if {$index >= 0} {
    set sizes [lrange $sizes [expr {max(0, $index - 3)}] [expr {$index + 3}]]
  }
  set masters {}
  foreach size $sizes {
    foreach vt {SL R L} {
      set candidate [$db findMaster ${size}_ASAP7_75t_$vt]
      if {$candidate != "NULL"} {
        lappend masters $candidate
      }
    }
  }
  return $masters
}

# A swapped or inserted cell leaves its nets without parasitics until they are estimated again,
# and the timer would then see no wire at all. Only the cell's own nets are estimated, which takes
# a millisecond; extracted parasitics of a routed database stay as they are.
proc refresh_cell_parasitics {cell} {
  if {$::clock_balance_parasitics == "extracted"} {
    return
  }
  foreach net [get_nets -quiet -of_objects $cell] {
    est::estimate_parasitic_net $net
  }
}

# A weak leaf with a slow edge would meet the target, but its delay then follows every small change
# of its load, from legalization, hold buffers or routing, so the edge is kept sharp.
set clock_balance_max_slew 45.0

# The register files' clock pins are 25 fF each, and the buffer of their own already has a slower
# edge than any flop leaf. Held to the flops' limit it could never be swapped, and it stayed the
# earliest sink after routing, so it keeps a limit of its own.
set clock_balance_max_macro_slew 65.0
proc leaf_slew_limit {pins} {
  foreach pin $pins {
    if {[regexp {^fake} [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      return $::clock_balance_max_macro_slew
    }
  }
  return $::clock_balance_max_slew
}

proc driver_slew {driver} {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_cells $driver] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# Every leaf driver of the clock takes the size and threshold voltage whose sinks' mean late
# arrival at the slow corner comes nearest the target, a leaf at a time, in a few rounds, because
# a new size loads the branch above it. The tree builder balances at its own estimate and
# coarsely across clock gates; this pass balances on the current parasitics, sinks of the
# register files included. Returns the spread of the leaves' means.
proc balance_clock_leaves {target tolerance {rounds 3} {depth 1}} {
  set block [ord::get_db_block]
  set leaves [clock_leaves $depth]
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set low 1e9
    set high -1e9
    dict for {driver pins} $leaves {
      set inst [sta::sta_to_db_inst [get_cells $driver]]
      set mean [leaf_mean $pins]
      if {abs($mean - $target) > $tolerance} {
        set slew_limit [leaf_slew_limit $pins]
        set best [$inst getMaster]
        set best_error [expr {abs($mean - $target)}]
        if {[driver_slew $driver] > $slew_limit} {
          set best_error 1e9
        }
        foreach master [leaf_masters [$best getName]] {
          if {$master == [$inst getMaster]} {
            continue
          }
          set previous [$inst getMaster]
          $inst swapMaster $master
          refresh_cell_parasitics [get_cells $driver]
          set error [expr {abs([leaf_mean $pins] - $target)}]
          if {[$master getWidth] != [$previous getWidth]} {
            set error [expr {$error + $::clock_balance_resize_cost}]
          }
          if {$error < $best_error - 0.2 && [driver_slew $driver] <= $slew_limit} {
            set best $master
            set best_error $error
          }
          $inst swapMaster $previous
          refresh_cell_parasitics [get_cells $driver]
        }
        if {$best != [$inst getMaster]} {
          $inst swapMaster $best
          refresh_cell_parasitics [get_cells $driver]
          incr changed
        }
        set mean [leaf_mean $pins]

        # a leaf that no size brings late enough gets a small buffer in front of it
        if {$mean < $target - $tolerance - 6.0 && $::clock_balance_insert} {
          set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
          while {[$block findInst clock_balance_delay_$::clock_balance_count] != "NULL"} {
            incr ::clock_balance_count
          }
          set name clock_balance_delay_$::clock_balance_count
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
          set net [odb::dbNet_create $block ${name}_clk]
          $net setSigType CLOCK
          set upstream [$input getNet]
          $input disconnect
          [$buffer findITerm A] connect $upstream
          [$buffer findITerm Y] connect $net
          $input connect $net
          lassign [$inst getLocation] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr ::clock_balance_count
          incr changed
          refresh_cell_parasitics [get_cells $name]
          refresh_cell_parasitics [get_cells $driver]
          set mean [leaf_mean $pins]
        }
      }
      set low [expr {min($low, $mean)}]
      set high [expr {max($high, $mean)}]
    }
    set ::clock_balance_high $high
    puts [format "clock: balance depth %d round %d, %d drivers changed, means %.1f to %.1f ps against %.1f" \
      $depth $round $changed $low $high $target]
    if {!$changed} {
      break
    }
  }
  return [expr {$high - $low}]
}

# The tree builder clusters registers by place alone, so many leaves drive rising- and
# falling-edge registers together. Every buffer of the tree falls more slowly than it rises, so
# the falling edge reaches those leaves several ps after the rising one, and no choice of the
# leaf's cell brings both to the target. Each such leaf gets a twin of its own cell beside it,
# which takes over the falling-edge registers. The twins hang on a branch of their own, one buffer
# below the top of the tree, so that they start early and balancing only has to slow them.
proc split_edge_leaves {} {
  set block [ord::get_db_block]
  set twins {}
  set count 0
  dict for {driver pins} [clock_leaves 1] {
    set falling {}
    set rising 0
    foreach pin $pins {
      if {[regexp {^(SDFL|DFFL)} [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
        lappend falling $pin
      } else {
        incr rising
      }
    }
    if {![llength $falling] || !$rising} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $driver]]
    if {[is_clock_gate $inst]} {
      puts "clock: $driver drives registers of both edges but is a clock gate, so it stays as it is"
      continue
    }

    # the net at the top of the leaf's buffers: the port's net or a clock gate's output
    set top [[$inst findITerm A] getNet]
    while {1} {
      set output [$top getFirstOutput]
      if {$output == "NULL"} {
        break
      }
      set upstream [$output getInst]
      if {[is_clock_gate $upstream] || [$upstream findITerm A] == "NULL"} {
        break
      }
      set top [[$upstream findITerm A] getNet]
    }

    while {[$block findInst clock_fall_leaf_$count] != "NULL"} {
      incr count
    }
    set name clock_fall_leaf_$count
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    foreach pin $falling {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    dict lappend twins [$top getName] $twin
    incr count
  }

  # one branch buffer for the twins under each top net, at their centre
  set branches 0
  dict for {top group} $twins {
    while {[$block findInst clock_fall_branch_$branches] != "NULL"} {
      incr branches
    }
    set name clock_fall_branch_$branches
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$branch findITerm A] connect [$block findNet $top]
    [$branch findITerm Y] connect $net
    set x 0
    set y 0
    foreach twin $group {
      [$twin findITerm A] connect $net
      lassign [$twin getLocation] twin_x twin_y
      incr x $twin_x
      incr y $twin_y
    }
    $branch setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $branch setPlacementStatus PLACED
    incr branches
  }
  puts "clock: $count leaves split by edge, the falling-edge twins on $branches branches of their own"
}

# the given share of the sinks arrive no later than this, at the slow corner, late
proc sink_arrival_quantile {share} {
  set sorted [lsort -real [dict values [clock_sink_arrivals]]]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc report_sink_spread {label} {
  set sorted [lsort -real [dict values [clock_sink_arrivals]]]
  puts [format "clock: %s, %d sinks from %.1f to %.1f ps late at the slow corner, spread %.1f ps" \
    $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# The branches above the leaves first, then the leaves, towards the sink arrival that most sinks
# already meet, because a slower cell is always at hand and a faster one not. A branch that no
# size brings early enough then sets the target, and the rest are slowed to it: a few ps more
# insertion delay cost less of the window than the same spread.
proc balance_clock_tree {{target ""}} {
  report_sink_spread "before balancing"
  if {$target == ""} {
    set target [sink_arrival_quantile 0.8]
  }
  balance_clock_leaves $target 4.0 2 2
  set target [expr {max($target, $::clock_balance_high - 4.0)}]
  balance_clock_leaves $target 2.0 3 1
  set target [expr {max($target, $::clock_balance_high - 2.0)}]
  balance_clock_leaves $target 2.0 2 1
  set ::clock_balance_target $target
  report_sink_spread "after balancing"
}

# Once the tree is balanced, later passes take only the leaves towards one fixed target. Raising
# the target or resizing a branch above the leaves there moved whole subtrees that no leaf could
# follow without a new buffer (the spread went from 17 to 27 ps in one such pass).
proc rebalance_clock_leaves {target} {
  report_sink_spread "before rebalancing"
  balance_clock_leaves $target 2.0 3 1
  report_sink_spread "after rebalancing"
}

# The clock tree's cells: buffers and inverters that drive clock nets, and the clock gates. They
# are held in place while repair and legalization move the logic around them, because a moved
# leaf buffer undoes the balance.
proc set_clock_cells_status {status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      continue
    }
    set clocked [is_clock_gate $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "clock: $count clock tree cells $status"
}

# Clock gates come from synthesis at the smallest size. Each drives the root of a branch, and a
# slow gate makes the tree builder delay every ungated branch to match it, so they take a
# stronger super-low threshold size before the tree is built.
proc strengthen_clock_gates {} {
  set master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock: $count clock gates now [$master getName]"
}
