source flow/top/level.tcl

# Timing closure on the routed database against extracted parasitics: the estimate that routing
# used misses a few paths once the wires are real. Only cells of the same footprint are swapped
# (threshold voltage and drive within one outline), so every wire stays as routed.
set ::clock_tree_built 1
open_top_stage 5_2_route
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

set env(EXTRACT_ODB) $build_dir/5_2_route.odb
set env(EXTRACT_SPEF) $build_dir/5_2_route.spef
exec openroad -no_init -no_splash -exit flow/common/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/5_2_route.spef
read_spef -corner fast $build_dir/5_2_route.spef
report_stage eco_before

# Routing moves the clock arrivals a little from the global route estimate. The leaves of the
# top's tree are balanced again towards the partitions' registers with threshold voltage swaps
# alone, which keep every outline and wire.
source flow/common/clock.tcl
source flow/top/clock.tcl

set clock_balance_same_size 1
set clock_balance_insert 0
set clock_balance_parasitics extracted

# The partitions' trunk of five buffers brings the falling edge to their clock pins about 14 ps
# after the rising one, because every buffer falls slower than it rises at SS, while each
# partition is balanced with equal edges at its pin, so its falling-edge registers end the clock
# window. Below the root the trunk becomes four inverters, whose rise and fall alternate. They
# are narrower than the buffers and stand where the buffers stood, and their nets are routed
# again in the next stage.
set block [ord::get_db_block]
set trunk_nets {}
foreach name {clock_partition_repeater clock_partition_centre clock_partition_west clock_partition_east \
    clock_partition_leaf_0 clock_partition_leaf_1 clock_partition_leaf_2 clock_partition_leaf_3} {
  set inst [$block findInst $name]
  lappend trunk_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  $inst swapMaster [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
}
set handle [open $report_dir/eco_trunk_nets.txt w]
puts $handle [join [lsort -unique $trunk_nets] "\n"]
close $handle
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pmon_accum" *] -filter "name == clk"] {
  puts [format "clock: %s rise %.1f ps, fall %.1f ps after the inverters" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_fall] - $half_period}]]
}

# Routing leaves the four partition pins a few ps apart. The trunk's inverters take, one at a
# time and in rounds, the size and threshold voltage that bring both edges at all four pins nearest
# to the arrival that puts the partitions' registers (the mean of their timing view's clock tree
# paths) at the mean of the top's own sinks. Sizing for the least spread alone settles every pin
# at the latest one, which moves the partitions late against the top and costs the symbol-bus hops
# their hold. The falling edge is aimed 4 ps after the rising one, as the partition's clock budget
# states, and a pin whose transition or falling-edge offset comes within a few ps of the budget's
# range costs in proportion, to leave room for the new routes. Their nets are routed again anyway,
# so the size is free.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == pmon_accum" *] -filter "name == clk"]
proc partition_pin_spread {} {
  set rises [lmap pin $::partition_pins {get_property $pin arrival_max_rise}]
  set falls [lmap pin $::partition_pins {get_property $pin arrival_max_fall}]
  return [expr {max([tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises], \
    [tcl::mathfunc::max {*}$falls] - [tcl::mathfunc::min {*}$falls])}]
}
# the budget at SS: transition 27 ps rising and 25 ps falling, +-10 ps, and the falling edge
# 4 +-2.5 ps after the rising one (nominal; the arrivals here carry the 5% late derate)
set pin_fall_offset 4.0
set pin_rise_transition_cap 33.0
set pin_fall_transition_cap 31.0
set pin_offset_range {2.5 5.5}
set pin_target [expr {[mean_sink_arrival] - [partition_insertion $::env(ABSTRACT_DIR)/pmon_accum_SS.lib]}]
proc partition_pin_cost {} {
  set deviation 0.0
  set excess 0.0
  foreach pin $::partition_pins {
    set rise [get_property $pin arrival_max_rise]
    set fall [expr {[get_property $pin arrival_max_fall] - $::half_period}]
    set deviation [expr {max($deviation, abs($rise - $::pin_target), abs($fall - $::pin_fall_offset - $::pin_target))}]
    set excess [expr {$excess + max(0.0, [get_property $pin slew_max_rise] - $::pin_rise_transition_cap) \
      + max(0.0, [get_property $pin slew_max_fall] - $::pin_fall_transition_cap) \
      + max(0.0, [lindex $::pin_offset_range 0] - ($fall - $rise)) + max(0.0, ($fall - $rise) - [lindex $::pin_offset_range 1])}]
  }
  return [expr {$deviation + 5.0 * $excess}]
}
proc report_partition_pins {label} {
  foreach pin $::partition_pins {
    puts [format "clock: %s rise %.1f ps, fall %.1f ps, transition %.1f and %.1f ps %s" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_fall] - $::half_period}] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $label]
  }
  puts [format "clock: partition pins spread %.1f ps, cost %.1f ps against a target of %.1f ps %s" \
    [partition_pin_spread] [partition_pin_cost] $::pin_target $label]
}
report_partition_pins "before the sizing"
set trunk_masters {}
foreach size {INVx8 INVx11 INVx13} {
  foreach vt {SL R L} {
    lappend trunk_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  }
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach name {clock_partition_repeater clock_partition_centre clock_partition_west clock_partition_east \
      clock_partition_leaf_0 clock_partition_leaf_1 clock_partition_leaf_2 clock_partition_leaf_3} {
    set inst [[ord::get_db_block] findInst $name]
    set best [$inst getMaster]
    set best_cost [partition_pin_cost]
    foreach master $trunk_masters {
      set previous [$inst getMaster]
      $inst swapMaster $master
      if {[partition_pin_cost] < $best_cost - 0.2} {
        set best $master
        set best_cost [partition_pin_cost]
      }
      $inst swapMaster $previous
    }
    if {$best != [$inst getMaster]} {
      $inst swapMaster $best
      incr changed
    }
  }
  puts [format "clock: trunk sizing round %d, %d inverters changed, cost %.1f ps" $round $changed [partition_pin_cost]]
  if {!$changed} {
    break
  }
}
foreach name {clock_partition_repeater clock_partition_centre clock_partition_west clock_partition_east \
    clock_partition_leaf_0 clock_partition_leaf_1 clock_partition_leaf_2 clock_partition_leaf_3} {
  puts "clock: $name is [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
report_partition_pins "after the sizing"

# The partitions' registers as flat timing sees them: their view's clock tree paths carry no
# derate, so the late derate goes on them here, as it does on the top's own sinks. Routed, the
# trunk leaves them later than the top's tree was balanced for at the clock tree stage, which
# costs the symbol-bus hops their hold and widens the clock window. The buffers between the port
# and the top's first fork then take slower threshold voltages of the same outline, nearest the
# port first, one step at a time, until the top's mean late arrival reaches that arrival or the
# next step would leave it further away. Every top sink moves together, and no wire changes.
set partition_registers [partition_sink_arrival [expr {1.05 * [partition_insertion $::env(ABSTRACT_DIR)/pmon_accum_SS.lib]}]]
set block [ord::get_db_block]
set top_root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^clock_balance_[0-9]+$} [[$iterm getInst] getName]]} {
    set top_root [$iterm getInst]
  }
}
set root_chain {}
set inst $top_root
while {$inst != ""} {
  lappend root_chain $inst
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set inst ""
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set inst [lindex $loads 0]
  }
}
set mean [mean_sink_arrival]
puts [format "clock: top sinks %.1f ps, partition registers %.1f ps with the late derate inside, %d buffers before the top's fork" \
  $mean $partition_registers [llength $root_chain]]
foreach inst $root_chain {
  foreach vt {L R} {
    if {$mean >= $partition_registers} {
      break
    }
    set previous [$inst getMaster]
    if {![regsub {_(SL|L|R)$} [$previous getName] _$vt name] || [$previous getName] == $name} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $name]
    set shifted [mean_sink_arrival]
    if {$shifted - $partition_registers > $partition_registers - $mean} {
      $inst swapMaster $previous
      puts [format "clock: %s as %s overshoots, top sinks would be %.1f ps" [$inst getName] $name $shifted]
      break
    }
    set mean $shifted
    puts [format "clock: %s is %s, top sinks %.1f ps" [$inst getName] $name $mean]
  }
}

# The top's leaves are balanced towards the partitions' registers, but never towards a target
# below their own mean.
balance_top_tree [expr {max($partition_registers, [mean_sink_arrival])}]

# The global router is told of every cell swap, so it is set up first. On each of the worst
# setup paths every cell that is not yet of the super-low threshold voltage takes that flavour,
# which has the same outline and pins, until the paths meet the margin. The launching and capturing
# flops count too (a faster clock-to-output and a shorter setup time): with the trunk routed as
# planned, a statistics path missed by 4.2 ps with every gate already of that flavour, and its two
# flops brought it to +1.0 ps (runs/trunk-route.rst). Clock gates and latches keep their flavour.
global_route -start_incremental
set block [ord::get_db_block]
proc faster_master {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster $name]
}
set swapped 0
for {set pass 0} {$pass < 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -slack_max 5 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst == "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential] && ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
        continue
      }
      set master [faster_master [$inst getMaster]]
      if {$master != "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts [format "eco: pass %d, %d cells swapped, worst slack %.1f ps" $pass $swapped [worst_slack -max -corner slow]]
  if {$swapped == $before} {
    break
  }
}

# pins over the slew limit get a faster driver in the same way
tee -quiet -variable slew_report {report_check_types -max_slew -violators -corner slow}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [faster_master [$inst getMaster]]
    if {$master != "NULL"} {
      $inst swapMaster $master
      puts "eco: [$inst getName] swapped for the slew at $name"
    }
  }
}

# Hold misses at the fast corner: cells on the short paths take a slower threshold voltage of the
# same outline, one step at a time, where the setup slack through the cell leaves room for it.
# The launching flop counts too. Paths into the partitions are held to a margin, because the
# partitions' timing views carry no derate, so flat timing finds less hold slack there than the
# views give.
proc slower_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_R} slower] || [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} slower]} {
    return [[ord::get_db] findMaster $slower]
  }
  return "NULL"
}
set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == pmon_accum" *] -filter "direction == input && name != clk"]
# the cells' output pins on the paths, collected before any swap, since a swap frees the paths
# The clock tree's cells on the launch side are left alone, since they also clock the capture
# registers of other paths and the balance of the leaves would be lost.
proc hold_path_outputs {paths} {
  set outputs {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] == "output" && ![sta::is_clock $pin]} {
        lappend outputs [get_full_name $pin]
      }
    }
  }
  return $outputs
}
set slowed 0
for {set pass 0} {$pass < 6} {incr pass} {
  set outputs [hold_path_outputs [find_timing_paths -path_delay min -corner fast -group_path_count 500 -slack_max 0]]
  lappend outputs {*}[hold_path_outputs [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
    -slack_max 15 -through $partition_inputs]]
  if {![llength $outputs]} {
    break
  }
  set before $slowed
  foreach name [lsort -unique $outputs] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst == "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [slower_master [$inst getMaster]]
    if {$master == "NULL" || [get_property $pin slack_max] < 60.0} {
      continue
    }
    $inst swapMaster $master
    incr slowed
  }
  puts [format "eco: hold pass %d, %d cells slowed, worst hold %.1f ps, worst setup %.1f ps" $pass $slowed \
    [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
  if {$slowed == $before} {
    break
  }
}

check_placement -verbose
report_stage eco
save_stage 5_3_eco
