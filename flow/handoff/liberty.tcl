source flow/handoff/libraries.tcl

set corner $::env(CORNER)
set top_final $::env(TOP_FINAL)
set accum_final $::env(ACCUM_FINAL)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $view_dir $work_dir

sta::set_thread_count $::env(HANDOFF_THREADS)
suppress_msg 1212 1111

# one corner a session, because with several loaded the fast model gets the slow clock-to-output
read_kit_libraries $corner
read_flat_design $top_final/pmon.v $accum_final/pmon_accum.v $top_final/pmon.spef $accum_final/pmon_accum.spef

set model_sdc $work_dir/pmon.model_$corner.sdc
write_model_sdc $::env(SDC) $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# flat, so the model carries the partitions' own trees in its clock tree paths
write_timing_model -library_name pmon_$corner -cell_name pmon $view_dir/pmon_$corner.lib
puts "handoff: pmon_$corner.lib written"
