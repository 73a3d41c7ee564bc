# Each stage that inserts hold cells lists them in reports/STAGE_hold_cells.txt and logs their
# count on a line of its own, which the target check holds the list to. The count is taken from
# the cells and not from RSZ-0032: the resizer sets that count back to zero whenever it takes out
# a hold buffer that cost too much setup slack or slew, so the line leaves out every buffer kept
# before the last such undo.
proc write_hold_list {stage names} {
  global report_dir
  set path $report_dir/${stage}_hold_cells.txt
  set handle [open $path w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
  puts "hold: $stage inserted [llength $names] hold cells, listed in $path"
}

# hold repair, listing the cells that it leaves in the design
proc repair_hold_listed {stage args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold {*}$args
  set inserted {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend inserted [$inst getName]
    }
  }
  write_hold_list $stage $inserted
}
