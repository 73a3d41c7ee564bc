source flow/common/setup.tcl

open_stage 2_2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus {name} {
  set bits {}
  set index 0
  while {[[ord::get_db_block] findBTerm "$name\[$index\]"] != "NULL"} {
    lappend bits "$name\[$index\]"
    incr index
  }
  return $bits
}

proc lane_bits {name width lane} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[[expr {$lane * $width + $bit}]\]"
  }
  return $bits
}

set lanes [expr {[llength [bus sym_point]] / 6}]
set west_lanes [expr {($lanes + 1) / 2}]

# symbols of one lane together, control with the western lanes
proc symbol_pins {first last} {
  set pins {}
  for {set lane $first} {$lane < $last} {incr lane} {
    lappend pins {*}[lane_bits sym_point 6 $lane]
    lappend pins {*}[lane_bits sym_err_i 10 $lane]
    lappend pins {*}[lane_bits sym_err_q 10 $lane]
  }
  return $pins
}

set drain_pins [concat drain_valid [bus drain_point] [bus drain_count] \
  [bus drain_sum_i] [bus drain_sum_q] [bus drain_sum_sq] drain_error \
  [bus drain_dropped] drain_done]
set drain_half [expr {[llength $drain_pins] / 2}]

# west to east along the north edge: test pins over the west macros, the
# western lanes' symbols and the control, the drain outputs around the clock
# in the middle above the drain tree, the eastern lanes' symbols, and the
# last scan pins over the east macros
set order [concat \
  rst_n test_mode scan_en {scan_in[0]} {scan_out[0]} {scan_in[3]} {scan_out[3]} \
  sym_valid ctl_close ctl_inject_valid [bus ctl_inject_lane] [bus ctl_inject_point] \
  [symbol_pins 0 $west_lanes] \
  [lrange $drain_pins 0 [expr {$drain_half - 1}]] \
  clk \
  [lrange $drain_pins $drain_half end] \
  [symbol_pins $west_lanes $lanes] \
  {scan_in[1]} {scan_out[1]} {scan_in[2]} {scan_out[2]}]

set ports [llength [$block getBTerms]]
if {[llength $order] != $ports || [llength [lsort -unique $order]] != $ports} {
  error "pins: the order names [llength $order] pins for $ports ports"
}

# M5 tracks lie at 12 nm plus multiples of 48 nm; the pins take an equal
# whole number of tracks each across the core width
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set tracks [expr {int($core_width / 0.048 / [llength $order])}]
if {$tracks < 2} {
  error "pins: the north edge has room for fewer than two tracks a pin"
}
set pitch [expr {$tracks * 0.048}]
set first [expr {$core_left + ($core_width - $pitch * ([llength $order] - 1)) / 2}]
set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]

set index 0
foreach pin $order {
  set x [expr {$first + $index * $pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -pin_size {0.024 0.240} -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the north edge, %.3f um apart" [llength $order] $pitch]

save_stage 2_3_pins
