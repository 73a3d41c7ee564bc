source flow/common/setup.tcl

read_kit_views
read_verilog $build_dir/synth/pmon_accum.v
link_design pmon_accum

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area after the scan swap: each flop counts at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr lanes
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set lanes [expr {$lanes / 2}]

# one band of 130 rows (35.1 um) for each lane, and the width that gives
# 54% utilization over cells and macros
set row_height 0.27
set site_width 0.054
set band_height [expr {130 * $row_height}]
set core_height [expr {$lanes * $band_height}]
set utilization 0.54
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# the margin keeps the north pins and the end caps apart
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_flow_layers
read_flow_sdc

# one tie cell for each load
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "lanes %d" $lanes]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

save_stage 2_1_floorplan
