source flow/top/level.tcl
source flow/common/eco_route.tcl
source flow/top/clock.tcl
source flow/common/repair.tcl
source flow/top/trunk.tcl

# Hold endpoints from sessions of one corner each, in both modes, each with the delay it lacks.
# The slow corner is timed too: there a scan input reached a late top register 3 ps short of
# hold (run clean-2), where the fast corner had it met.
set needs [dict create]
foreach {mode corner} {func FF shift FF func SS shift SS} {
  set env(ECO_MODE) $mode
  set env(ECO_CORNER) $corner
  set env(ECO_HOLD_LIST) $report_dir/eco_route_hold_${mode}_$corner.txt
  exec openroad -no_init -no_splash -exit flow/top/eco_hold.tcl >@ stdout 2>@ stderr
  set handle [open $env(ECO_HOLD_LIST)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line pin need
    if {![dict exists $needs $pin] || [dict get $needs $pin] < $need} {
      dict set needs $pin $need
    }
  }
  close $handle
}
puts "eco route: [dict size $needs] hold endpoints"

set ::clock_tree_built 1
open_top_stage 5_3_eco
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_2_route.spef
read_spef -corner fast $build_dir/5_2_route.spef
report_stage eco_route_before
set started [clock seconds]

eco_begin

# A cell in front of each endpoint, so that no other load of the net is slowed: the smallest that
# gives the delay the endpoint lacks. At FF a small buffer adds about 8 ps and the first hold
# buffer 12 to 15 ps with their wiring, and each larger hold buffer 6 to 8 ps more (the kit's
# Liberty at FF: 11.6, 18.2, 25.6 and 33.8 ps at the lightest load). These cells are about twice as
# slow at SS, so a hold buffer larger than the first is taken only where the endpoint's setup slack
# holds twice its delay at FF and 10 ps more. Each row: the cell, the largest need it serves and
# the setup slack it asks for.
set delay_cells {
  BUFx2_ASAP7_75t_R 6.0 -1e9
  HB1xp67_ASAP7_75t_R 12.0 -1e9
  HB2xp67_ASAP7_75t_R 18.0 50.0
  HB3xp67_ASAP7_75t_R 25.0 64.0
  HB4xp67_ASAP7_75t_R 1e9 80.0
}
set by_cell [dict create]
dict for {pin need} $needs {
  set setup [get_property [get_pins $pin] slack_max]
  set chosen ""
  foreach {master bound setup_asked} $delay_cells {
    if {$setup < $setup_asked} {
      break
    }
    set chosen $master
    if {$need <= $bound} {
      break
    }
  }
  dict lappend by_cell $chosen $pin
}
dict for {master pins} $by_cell {
  puts "eco route: [llength $pins] endpoints get $master"
  eco_insert_delay $pins $master
}

# A clock sink far from its leaf buffer moves to the nearest leaf of the same tree. In runs clean-6
# and clean-7 the leaf clknet_leaf_13_clk_regs, whose buffer stands at x = 33 um among the symbol
# capture registers, also clocked u_reg_main.read_select[8] and [29] at x = 130 um, and sign-off
# read 83 ps of clock slew there at TT, against 60 ps. The leaves are balanced to one arrival, so
# the moved sink keeps about the arrival it had, without the long wire.
move_far_clock_sinks 40.0

# Load pins over the slew limit get a repeater halfway along their wire. Both corners are read:
# in run clean-2 ten loads of one net near the trunk's root were over at FF alone (0.336 ns).
# The limit is taken 20 ps below the kit's 320 ps at SS: in run clean-7 a 135 um net read under
# the limit on the detailed route's parasitics and 328.6 ps after the ECO route, in the flow and
# in sign-off alike.
# The partitions' inputs are left out: their timing views set no slew limit, and in run clean-7
# repeaters before five scan inputs took away the slow edges that their hold at the pin had
# (u_accum1/scan_in[1] then missed hold by 8.9 ps).
set_max_transition 300 [current_design]
set slew_loads {}
foreach pin [concat [eco_slew_violators slow] [eco_slew_violators fast]] {
  if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] != "pmon_accum"} {
    lappend slew_loads $pin
  }
}
# The inputs of the new delay cells lie on wires that the parasitics read so far do not reach, so
# their nets are estimated from the placement and checked as well.
estimate_parasitics -placement
foreach pin [concat [eco_slew_violators slow] [eco_slew_violators fast]] {
  if {[string match eco_hold_* [get_full_name [get_cells -of_objects [get_pins $pin]]]]} {
    lappend slew_loads $pin
  }
}
eco_buffer_slew $slew_loads BUFx12f_ASAP7_75t_SL

eco_legalize
puts [format "eco route: worst setup %.1f ps at SS before routing, on placement estimates" [worst_slack -max -corner slow]]
set changed [eco_changed_nets]

# the trunk's inverters took the buffers' places in the last stage, so their nets are routed again
set handle [open $report_dir/eco_trunk_nets.txt]
set changed [lsort -unique [concat $changed [split [string trim [read $handle]] "\n"]]]
close $handle
eco_destroy_wires $changed

# The trunk's arms keep their planned guides, and the ECO's nets that span over 50 um get the same
# plan, since the incremental global route takes long nets onto the lower layers (see
# flow/top/trunk.tcl).
set plan {
  plan_trunk_guides
  puts "eco route: [plan_long_guides $changed 50] long nets planned on M5 and M6"
}
eco_write_inserted $report_dir/eco_route_cells.txt

# the delay cells count among the hold cells
set hold_cells {}
dict for {name master} [eco_inserted] {
  if {[string match eco_hold* $name]} {
    lappend hold_cells $name
  }
}
write_hold_list eco_route $hold_cells

# routing, fill, the stage's report and its database come from flow/top/eco_route_detail.tcl
eco_route $build_dir/5_4_eco_route_pre.odb flow/top/eco_route_detail.tcl $report_dir/eco_route_drc $plan
set violations [eco_violations $report_dir/eco_route_drc.rpt]
puts [format "eco route: %d cells inserted, %d nets rerouted, %d violations, %d s" \
  [llength [dict keys [eco_inserted]]] [llength $changed] $violations [expr {[clock seconds] - $started}]]
