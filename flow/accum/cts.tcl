source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/repair.tcl

open_stage 3_place
set block [ord::get_db_block]

# The tree builder gives the register files a tree of their own, clocked well before the flops.
# Their clock pins are taken off the net here and hung on the nearest leaf of the register tree
# afterwards, so they see the flops' latency.
set macro_clock_pins [detach_macro_clocks fakeregfile*]

strengthen_clock_gates

set_clock_wire_rc
# super-low threshold buffers keep the insertion delay near the budget
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable
attach_macro_clocks $macro_clock_pins clk

# Bring the mean insertion delay at the slow corner to the partition's budget by delay at the
# root. The budget of 160 ps counted from the input of a BUFx4 driving cell, which took 27 ps
# before the pin; the constraints now give the clock at the pin itself.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_edge_leaves
estimate_parasitics -placement
pad_clock_root clk 133.0 BUFx4_ASAP7_75t_L
repair_clock_nets
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
balance_clock_tree
detailed_placement
estimate_parasitics -placement

# The parasitics of the whole design, estimated again after legalization, put a few twins of the
# falling-edge branch well before the target, so this pass may still put a delay buffer in front
# of a leaf that no size slows enough.
rebalance_clock_leaves $clock_balance_target
detailed_placement
estimate_parasitics -placement
report_sink_spread "tree held"
set_clock_cells_status LOCKED

# The SDC is read again with the tree in place, so that the port delays count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_hold_listed cts -hold_margin 15
detailed_placement
check_placement -verbose
set_clock_cells_status PLACED
estimate_parasitics -placement

report_stage cts
report_clock_summary $report_dir/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/cts_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $report_dir/cts_hold.rpt
save_stage 4_cts
