source flow/top/corner.tcl

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set final_dir $::env(ACCUM_FINAL)
file mkdir $view_dir

# one corner a session, because with several loaded the fast view gets the slow clock-to-output
read_corner_libraries $corner
read_db $final_dir/pmon_accum.odb

# write_timing_model counts a driving cell on the clock port into every arc, so the views are
# written from a copy of the partition's constraints without set_driving_cell. The source
# latency that describes the trunk's late falling edge is left out too, because at the top the
# trunk itself brings it to the pin.
set source [open $final_dir/pmon_accum.sdc]
set text [regsub -all {\\\n} [read $source] " "]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_clock_latency\s+-source)\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $view_dir/pmon_accum.view_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join $kept "\n"]
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_parasitic_layers
read_spef $final_dir/pmon_accum.spef

# power for the top's drop analysis, at the typical corner where drop is judged: own logic at a flat
# activity, and the table memories at the specification's estimate in place of their Liberty's
if {$corner == "TT"} {
  set_power_activity -input -activity 0.1
  set power [sta::design_power [sta::cmd_scene]]
  set logic_mw [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
  set memory_mw [expr {1.5 * [llength [get_cells -filter "ref_name == fakeregfile_64x64" *]]}]
  set sink [open $view_dir/pmon_accum.power_mw w]
  puts $sink [format "%.2f" [expr {$logic_mw + $memory_mw}]]
  close $sink
  puts [format "views: %.2f mW of logic and %.2f mW of memories at TT" $logic_mw $memory_mw]
}

# the view keeps the tree's insertion delay as its clock tree paths, which the top's tree
# builder balances against
write_timing_model -library_name pmon_accum_$corner -cell_name pmon_accum $view_dir/pmon_accum_$corner.lib
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pmon_accum.lef
}
