# Hold repair that writes the names of the buffers it inserts to the stage's list, so that the
# hold buffers of any later database can be counted exactly rather than by their names.
proc repair_hold_listed {stage args} {
  global report_dir
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold {*}$args
  set added 0
  set handle [open $report_dir/${stage}_hold_cells.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $handle [$inst getName]
      incr added
    }
  }
  close $handle
  puts "hold: $added cells inserted by hold repair, listed in $report_dir/${stage}_hold_cells.txt"
}
