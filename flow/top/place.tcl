source flow/top/level.tcl
source flow/top/scan.tcl
source scripts/fanout_tree.tcl

open_top_stage 2_2_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# test_mode is left free as scan_en is, so that its port gets a buffer and its long wire a repair;
# the sign-off modes hold both by case analysis
unset_case_analysis [get_ports test_mode]

# scan flops in place of plain ones; the clock gates already take scan_en
set swapped [top_scan_swap scan_en]
puts "scan: $swapped flops swapped"

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The flops that drive a net (backward) or that it feeds (forward), through buffers and inverters,
# and forward also through the gate of a synchronous reset in front of a register.
proc boundary_flops {net direction {depth 0}} {
  set flops {}
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || $depth > 3} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {($direction == "backward" && ![$iterm isOutputSignal]) || ($direction == "forward" && ![$iterm isInputSignal])} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend flops $inst
    } elseif {[is_repeater $inst] || ($direction == "forward" && [llength [$net getITerms]] == 2)} {
      foreach next [$inst getITerms] {
        if {($direction == "backward" && [$next isInputSignal]) || ($direction == "forward" && [$next isOutputSignal])} {
          lappend flops {*}[boundary_flops [$next getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return $flops
}

# The hop registers, and every other flop on a partition's ports, stand in a band of the strip
# right above the partition, each over the pin it serves, and stay there while the rest is placed
# around them. A band stops short of a memory above it. Flops taken in pin order fill the band's
# rows in turn, so that neighbours do not overlap.
set hop_depth 10.8
set halo 2.0
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_rows [expr {int(round($hop_depth * $dbu / $row_height))}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set hop_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "pmon_accum"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [expr {[$core yMin] + int(ceil(([$box yMax] + $halo * $dbu - [$core yMin]) / double($row_height))) * $row_height}]
  set top [expr {$bottom + $band_rows * $row_height}]
  foreach memory [$block getInsts] {
    if {![string match fakeram* [[$memory getMaster] getName]]} {
      continue
    }
    set keepout [$memory getBBox]
    set keep_left [expr {[$keepout xMin] - round($halo * $dbu)}]
    set keep_right [expr {[$keepout xMax] + round($halo * $dbu)}]
    if {[$keepout yMin] - $halo * $dbu >= $top || $keep_left >= $right || $keep_right <= $left} {
      continue
    }
    if {$keep_left > ($left + $right) / 2} {
      set right $keep_left
    } else {
      set left $keep_right
    }
  }

  set pairs {}
  foreach iterm [$inst getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      set flops [boundary_flops [$iterm getNet] backward]
    } elseif {[$iterm isOutputSignal]} {
      set flops [boundary_flops [$iterm getNet] forward]
    } else {
      continue
    }
    foreach flop $flops {
      lappend pairs [list $x $flop]
    }
  }
  set index 0
  set placed {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair x flop
    if {[dict exists $placed [$flop getName]]} {
      continue
    }
    dict set placed [$flop getName] 1
    set width [[$flop getMaster] getWidth]
    set x [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {$bottom + ($index % $band_rows) * $row_height}]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend hop_flops $flop
    incr index
  }
  puts [format "place: %d flops on the ports of %s in the band %.3f to %.3f um" $index $name \
    [microns $left] [microns $right]]
}

# The symbol bus's input and hold buffers need the strip's west end. Every bus bit gets a chain of
# hold buffers at the clock tree stage, and with logic of the statistics pipeline placed among them
# the corner filled its tiles to 85% and the router could not clear it. A blockage over that end
# keeps the logic and the capture registers east of it during global placement, and goes before
# the port buffers are placed.
set pin_bottom [$core yMax]
foreach bterm [$block getBTerms] {
  if {[regexp {^sym_(point|err_i|err_q)\[} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set pin_bottom [expr {min($pin_bottom, [[$bpin getBBox] yMin])}]
    }
  }
}
set band_top [$core yMin]
foreach flop $hop_flops {
  set band_top [expr {max($band_top, [[$flop getBBox] yMax])}]
}
set reserve_bottom [expr {max($pin_bottom, $band_top)}]
set reserve_width 12.0
set reserve [odb::dbBlockage_create $block [$core xMin] $reserve_bottom \
  [expr {[$core xMin] + round($reserve_width * $dbu)}] [$core yMax]]
puts [format "place: west end kept free from %.3f to %.3f um during global placement" \
  [microns $reserve_bottom] [microns [$core yMax]]]

# Timing-driven placement at a density that leaves room for repair buffers and the clock tree. The
# routability mode is left off: its estimate saw 13% of the tiles overflow and never converged,
# while the global route of the same placement used 14% of the tracks without overflow.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

odb::dbBlockage_destroy $reserve

# one tie cell beside each load, now that the loads have their places
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# the hop registers are legalized with the rest
foreach flop $hop_flops {
  $flop setPlacementStatus PLACED
}

# chains by location
set lengths [top_scan_stitch 5.4 [expr {[llength [get_ports scan_in*]] - 16}]]
puts "scan: chain lengths $lengths"

# buffer trees on scan_en, the resets and the other wide nets, a leaf in each 10 um tile and a
# branch in each 10.8 um band of the strip, since the resizer strings such a net's buffers along one wire
fanout_trees 64 BUFx4_ASAP7_75t_L 10.0 BUFx12f_ASAP7_75t_L 10.8

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -setup_margin 0
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage 3_place

# standard cells and taps over the rows, which lie in the strip and the margins beside it
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set handle [open $report_dir/place.rpt a]
puts $handle [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
close $handle
puts [format "place: cells and taps fill %.1f%% of the rows" [expr {100.0 * $cell_area / $row_area}]]

# setup paths at the slow corner and electrical misses
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place.drv.rpt

# congestion of a global route, for the figure only; the route is not kept
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place.congestion.rpt
