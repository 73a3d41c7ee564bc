source flow/top/level.tcl

read_kit_views
read_lef $abstract_dir/pmon_accum.lef
read_verilog $build_dir/synth/pmon.v
link_design pmon
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set row_height 0.27
set site_width 0.054

# partitions, found by their master and taken in lane order
set partitions {}
foreach cell [get_cells -filter "ref_name == pmon_accum" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: expected four pmon_accum instances, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# The top's own cell area at scan size, each flop counted as its scan twin
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] == "pmon_accum"} {
    continue
  }
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The north strip holds the top's cells as routed at 54% utilization, with the memories and
# their halos. Clock tree, hold and repair buffers grew the top's area by about 18% over its
# synthesis area at scan size in the first full pass (about 7,330 to 8,648 um2), so the strip is
# sized for that.
# The die is 1.3 times as wide as it is high, which fixes its height from the strip's area.
set aspect 1.3
set core_margin 1.08
set utilization 0.54
set routed_growth 1.18
set strip_min 48.0
set channel_max 12.0
set partition_bottom [expr {$core_margin + $row_height}]
set partition_top_needed [expr {$partition_bottom + $partition_height}]
set strip_area [expr {$cell_area * $routed_growth / $utilization + $memory_area * 1.3}]
set die_height [expr {($partition_top_needed + sqrt($partition_top_needed ** 2 + 4.0 * $strip_area / $aspect)) / 2.0}]
set die_height [expr {max($die_height, $partition_top_needed + $strip_min)}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
puts [format "floorplan: top cells %.1f um2 at scan size, memories %.1f um2, strip area needed %.1f um2" \
  $cell_area $memory_area $strip_area]

# Partitions in lane order from west to east along the south edge, channels of a little under
# 12 um between them (place_macro moves each onto the track grid), and the row of four centred.
# The core's west and east edges are the row's, so no margin beside the partitions is left
# without power straps.
set free [expr {$die_width - 2 * $core_margin - 4 * $partition_width}]
set channel [expr {min($free / 3.0, $channel_max - 0.1)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set west_edge [snap [expr {($die_width - 4 * $partition_width - 3 * $channel) / 2.0}] $site_width]
set east_edge [expr {$west_edge + 4 * $partition_width + 3 * $channel}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $west_edge $core_margin $east_edge [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_top_layers

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set west_edge $core_left

set index 0
foreach name $partitions {
  set x [expr {$west_edge + $index * ($partition_width + $channel)}]
  place_macro -macro_name $name -location [list $x $partition_bottom] -orientation R0
  incr index
}

# figures as placed, after place_macro has put the pins on track
set channels {}
set previous ""
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  if {$previous != ""} {
    lappend channels [format "%.3f" [microns [expr {[$box xMin] - [$previous xMax]}]]]
  }
  set previous $box
}
set partition_top [microns [$box yMax]]
set strip_depth [expr {$die_height - $partition_top}]
set west_margin [microns [[[$block findInst [lindex $partitions 0]] getBBox] xMin]]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %s um, west margin %.3f um, north strip %.3f um" \
  $die_width $die_height $partition_width $partition_height [join $channels " "] $west_margin $strip_depth]
foreach width $channels {
  if {$width > $channel_max} {
    error "floorplan: a channel of $width um is wider than $channel_max um"
  }
}
if {$strip_depth < $strip_min} {
  error "floorplan: the north strip is $strip_depth um deep"
}

# Rows cover only the strip above the partitions and their halo. The channels and the narrow
# margins beside the partitions stay plain.
set partition_halo 2.0
set logic_bottom [expr {$partition_top + $partition_halo}]
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] < $logic_bottom} {
    odb::dbRow_destroy $row
  }
}
puts [format "floorplan: rows from %.3f um up" $logic_bottom]

set channel_halo [expr {([tcl::mathfunc::max {*}$channels] + $site_width) / 2.0}]
foreach name $partitions {
  set_macro_halo -macro_name $name -halo [list $channel_halo $partition_halo $channel_halo $partition_halo]
}
cut_rows -halo_width_x $channel_halo -halo_width_y $partition_halo

# Top memories at the east end of the strip, flush with the north edge a halo in, from west to
# east the 64x28, the 128x64 and the 256x32. All are R0, so that the pins on their west edges face
# 12 um channels of logic; the 256x32 cannot turn, since its pins are on M4. A 12 um column at the
# east edge stays free for the test pins' buffers.
proc find_memory {master} {
  set cells [get_cells -filter "ref_name == $master" *]
  if {[llength $cells] != 1} {
    error "floorplan: expected one $master, found [llength $cells]"
  }
  return [get_full_name [lindex $cells 0]]
}
set memory_halo 2.0
set memory_channel 12.0
set east [expr {$core_right - $memory_channel - $memory_halo}]
set memories {}
foreach master {fakeram7_256x32 fakeram7_128x64 fakeram7_64x28} {
  set name [find_memory $master]
  set inst [$block findInst $name]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {floor(($east - $width) / $site_width) * $site_width}]
  set y [expr {floor(($core_top - $memory_halo - $height) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set_macro_halo -macro_name $name -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
  set east [expr {$x - $memory_channel}]
  lappend memories $name
}
puts "floorplan: memories [join $memories {, }]"
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# taps every 25 um and end caps at every row end, as in the partition
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Symbol bus, clock and reset on the upper part of the west edge, lane 0 at the top and the clock
# in the middle. M4 and M6 alternate, so that each layer has a pin every 0.192 um.
proc lane_bits {name width lane} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[[expr {$lane * $width + $bit}]\]"
  }
  return $bits
}
set lanes [expr {[llength [get_ports sym_point*]] / 6}]
set west_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend west_pins sym_valid clk rst_n
  }
  lappend west_pins {*}[lane_bits sym_point 6 $lane] {*}[lane_bits sym_err_i 10 $lane] {*}[lane_bits sym_err_q 10 $lane]
}
set west_pitch 0.096
set west_span [expr {([llength $west_pins] - 1) * $west_pitch}]
set west_top [expr {min($die_height - ($strip_depth - $west_span) / 2.0, $core_top - 1.0)}]
set index 0
foreach pin $west_pins {
  set y [expr {$west_top - $index * $west_pitch}]
  if {$index % 2 == 0} {
    set y [expr {0.012 + [snap [expr {$y - 0.012}] 0.048]}]
    place_pin -pin_name $pin -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  } else {
    set y [expr {0.016 + [snap [expr {$y - 0.016}] 0.064]}]
    place_pin -pin_name $pin -layer M6 -location [list 0.096 $y] -pin_size {0.192 0.032} -force_to_die_boundary
  }
  incr index
}

# rates, then the register port, in the middle of the north edge on M5
set north_pins [concat rate_valid [lane_bits rate_x 16 0] [lane_bits rate_y 16 0] \
  reg_clk reg_rst_n reg_req reg_we reg_ack \
  [lane_bits reg_addr 16 0] [lane_bits reg_wdata 32 0] [lane_bits reg_rdata 32 0]]
set north_pitch 0.768
set north_left [expr {($die_width - ([llength $north_pins] - 1) * $north_pitch) / 2.0}]
set index 0
foreach pin $north_pins {
  set x [expr {0.012 + [snap [expr {$north_left + $index * $north_pitch - 0.012}] 0.048]}]
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# test pins on the east edge of the strip
set east_pins [list test_mode scan_en]
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_pitch 0.768
set east_top [expr {$die_height - ($strip_depth - ([llength $east_pins] - 1) * $east_pitch) / 2.0}]
set index 0
foreach pin $east_pins {
  set y [expr {0.012 + [snap [expr {$east_top - $index * $east_pitch - 0.012}] 0.048]}]
  place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024} -force_to_die_boundary
  incr index
}

# every signal port must have its place from the lists above
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] != "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}

save_stage 2_1_floorplan
