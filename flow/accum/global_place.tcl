source flow/common/setup.tcl
source scripts/scan.tcl
source scripts/fanout_tree.tcl

open_stage 2_5_scan_swap
set_ideal_latency

# timing-driven placement; the target density leaves room in every bin for
# repair buffers and for the clock tree
global_placement -timing_driven -routability_driven -density 0.64 -pad_left 1 -pad_right 1

# chains by location
set lengths [scan_stitch 5.4]
puts "scan: chain lengths $lengths"

# buffer trees on the reset, scan_en and the other nets that reach every
# lane, a leaf in each 10 um tile and a branch in each lane band
fanout_trees 64 BUFx4_ASAP7_75t_L 10.0 BUFx12f_ASAP7_75t_L 35.1

# port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

report_stage global_place
save_stage 3_1_global_place
