source flow/common/setup.tcl

open_stage 3_1_global_place
set_ideal_latency
estimate_parasitics -placement

# setup repair against the slow corner with 20 ps kept for the clock tree,
# then legal placement
repair_timing -setup -setup_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage detail_place
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/detail_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report_dir/detail_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/detail_place_hold.rpt
save_stage 3_place
write_verilog $build_dir/3_place.v
file copy -force $sdc_file $build_dir/3_place.sdc

# congestion estimate: global routing on a scratch copy of the stage, never saved
tee -quiet -variable route_log {global_route -allow_congestion -verbose}
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
  error "global route: no congestion report"
}
set handle [open $report_dir/detail_place.rpt a]
puts $handle "route_overflow $overflow"
puts $handle [format "wire_length_um %d" [lindex [regexp -inline {Total wirelength: (\d+)} $route_log] 1]]
close $handle
puts "route_overflow $overflow"
