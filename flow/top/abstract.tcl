source flow/top/corner.tcl

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# one corner a session, because with several loaded the fast view gets the slow clock-to-output
read_corner_libraries $corner
read_db $::env(ACCUM_ODB)

# write_timing_model counts a driving cell on the clock port into every arc, so the views are
# written from a copy of the partition's constraints without set_driving_cell, and without the
# source latency of the falling edge, which the top's trunk brings to the pin itself
set source [open $::env(ACCUM_SDC)]
set text [regsub -all {\\\n} [read $source] " "]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_clock_latency\s+-source)\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set view_sdc $abstract_dir/pmon_accum.view_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join $kept "\n"]
close $sink
if {$dropped == 0} {
  puts "abstract: the partition constraints name no driving cell"
}
read_sdc $view_sdc

set_parasitic_layers
estimate_parasitics -placement

# power for the top's drop analysis, at the typical corner where drop is judged: own logic at a flat
# activity, and the table memories at the specification's estimate in place of their Liberty's
if {$corner == "TT"} {
  set_power_activity -input -activity 0.1
  set power [sta::design_power [sta::cmd_scene]]
  set logic_mw [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
  set memory_mw [expr {1.5 * [llength [get_cells -filter "ref_name == fakeregfile_64x64" *]]}]
  set sink [open $abstract_dir/pmon_accum.power_mw w]
  puts $sink [format "%.2f" [expr {$logic_mw + $memory_mw}]]
  close $sink
  puts [format "abstract: %.2f mW of logic and %.2f mW of memories at TT" $logic_mw $memory_mw]
  exit
}

# the top's clock tree supplies the source latency; the ideal network latency stays zero, so the
# partition's flops stand at its clock pin, as the top's own do before the tree
set_clock_latency -source 0 [all_clocks]

set view $abstract_dir/pmon_accum_$corner.lib
write_timing_model -library_name pmon_accum_$corner -cell_name pmon_accum $view

# Before the partition's clock tree is built its clock pin feeds one unbuffered net, whose wire
# delay the model states as a clock tree path of about 900 ps. With ideal clocks the top subtracts
# it from every clock-to-output arc, so the view is kept without those paths until the tree exists.
set source [open $view]
set text [read $source]
close $source
set pattern {\n +timing\(\) \{\n +timing_sense : positive_unate;\n +timing_type : (?:min|max)_clock_tree_path;\n +cell_rise\(scalar\) \{\n +values\("[^"]*"\);\n +\}\n +cell_fall\(scalar\) \{\n +values\("[^"]*"\);\n +\}\n +\}}
set removed [regsub -all $pattern $text "" text]
if {[string first clock_tree_path $text] >= 0} {
  error "abstract: $view keeps a clock tree path"
}
set sink [open $view w]
puts -nonewline $sink $text
close $sink
puts "abstract: $removed clock tree paths left out of $view"
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/pmon_accum.lef
}
