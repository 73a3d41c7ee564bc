source flow/top/level.tcl

set ::clock_tree_built 1
open_top_stage 5_4_eco_route
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
file mkdir $final_dir

# layout views first, because extraction drops the router's patches
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
write_verilog -include_pwr_gnd $final_dir/${level}_power.v
file copy -force $sdc_file $final_dir/$level.sdc

# one extraction rule set serves every corner of the kit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef

read_spef -corner slow $final_dir/$level.spef
read_spef -corner fast $final_dir/$level.spef
report_stage finish
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/finish_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report_dir/finish_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $report_dir/finish_hold.rpt
