# One run of the detailed router on the ECO's database before routing (ECO_ROUTE_DB, written by
# flow/top/eco_route.tcl), then fill, the stage's report and its database. It runs in an openroad
# of its own, so that a run that stops on a pin without an access point leaves nothing behind.
source flow/top/level.tcl

set ::clock_tree_built 1
read_db $env(ECO_ROUTE_DB)
set_flow_layers
read_flow_sdc
set_dont_use $flow_dont_use
set_top_layers
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_2_route.spef
read_spef -corner fast $build_dir/5_2_route.spef

detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations violations after detailed routing"

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

report_stage eco_route
set handle [open $report_dir/eco_route.rpt a]
puts $handle "router_violations $violations"
close $handle
save_stage 5_4_eco_route
