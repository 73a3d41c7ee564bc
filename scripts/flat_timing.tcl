proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {text} {
  puts "flat timing: FAIL, $text"
  exit 2
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "$what is missing: '$path'"
  }
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set top_netlist [setting FLAT_TOP_NETLIST build/pmon/final/pmon.v]
set accum_netlist [setting FLAT_ACCUM_NETLIST build/pmon_accum/final/pmon_accum.v]
set top_spef [setting FLAT_TOP_SPEF build/pmon/final/pmon.spef]
set accum_spef [setting FLAT_ACCUM_SPEF build/pmon_accum/final/pmon_accum.spef]
set dry_run [setting FLAT_NO_SPEF 0]
set path_count [setting FLAT_PATHS 10]
set out_dir [setting FLAT_OUT build/clockflat/flat/${mode}_$corner]
if {$corner ni {SS FF}} {
  give_up "FLAT_CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
  give_up "FLAT_MODE must be func or shift, not '$mode'"
}

sta::set_thread_count [setting FLAT_THREADS 4]

# the kit's Liberty has output-pin timing groups that OpenSTA warns about, and its fast SIMPLE
# library splits some arcs by condition
suppress_msg 1212 1111

# one corner a session; the memories have one typical view, which the SDC derates by 10%
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# both levels' netlists, the partition linked under each copy
require_file $top_netlist "top netlist"
require_file $accum_netlist "partition netlist"
read_verilog $top_netlist
read_verilog $accum_netlist
link_design pmon

set copies {}
foreach cell [get_cells -quiet u_accum*] {
  if {[get_property $cell ref_name] eq "pmon_accum"} {
    if {[$cell is_leaf]} {
      give_up "[get_full_name $cell] is a black box, so the partition netlist did not link"
    }
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {![llength $copies]} {
  give_up "no instance of pmon_accum in the top netlist"
}

# each level's parasitics, the partition's under every copy
set parasitics none
if {!$dry_run} {
  require_file $top_spef "top SPEF"
  require_file $accum_spef "partition SPEF"
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $accum_spef
  }
  set parasitics "$top_spef, $accum_spef under [join $copies {, }]"
}

# Pins that the SPEF files leave out, counted where their net has a load; the clock tree's
# dummy loads drive no net.
set unannotated 0
if {$dry_run} {
  with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
} else {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    if {[llength $pin] && [$pin net] ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net]]] > 1} {
      if {$unannotated < 10} {
        puts "flat timing: no parasitics at $name"
      }
      incr unannotated
    }
  }
}

# the SDC propagates every clock once the tree is declared built
set ::clock_tree_built 1
read_sdc constraints/pmon.$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    give_up "clock [get_name $clock] is not propagated"
  }
}
puts "flat timing: pmon with [llength $copies] partition copies, mode $mode, corner $corner, parasitics $parasitics"

file mkdir $out_dir
set figures {}
foreach check {setup hold} side {max min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    give_up "no constrained $check path"
  }
  dict set figures ${check}_wns_ps [format %.1f $worst]
  dict set figures ${check}_tns_ps [format %.1f [total_negative_slack -$side]]
  dict set figures ${check}_violators [sta::endpoint_violation_count $side]
}

# Paths that cross a partition boundary pass one of its signal pins. In the functional mode
# these are the hop and drain pins; in shift mode the scan pins are added.
set crossing_patterns {rst_n sym_* ctl_* drain_*}
if {$mode eq "shift"} {
  lappend crossing_patterns scan_in* scan_out* scan_en test_mode
}
set boundary_pins {}
foreach copy $copies {
  foreach pattern $crossing_patterns {
    lappend boundary_pins {*}[get_pins -quiet $copy/$pattern]
  }
}

proc side_of {pin} {
  set name [get_full_name $pin]
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

# the first pin of a path off the clock network: a launching register's output, or an input port
proc data_start {path} {
  foreach pin [lreverse [$path pins]] {
    if {![sta::is_clock $pin]} {
      return $pin
    }
  }
  return [lindex [$path pins] end]
}

set crossing {}
foreach check {setup hold} side {max min} {
  set ends [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    give_up "no $check path crosses a partition boundary"
  }
  dict set figures crossing_${check}_wns_ps [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
  lappend crossing "$check, worst paths across a partition boundary (slack ps, start, end)"
  foreach end $ends {
    set start [data_start [$end path]]
    set finish [$end pin]
    lappend crossing [format "  %8.1f  %-8s %-64s %-8s %s" [expr {[$end slack] * 1e12}] [side_of $start] \
      [get_full_name $start] [side_of $finish] [get_full_name $finish]]
  }
  lappend crossing ""
}
# the symbol-bus hops into each partition's L0 registers, where the two trees meet
foreach copy $copies {
  foreach check {setup hold} side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -through [get_pins $copy/sym_*] -group_path_count 1] 0]
    if {$path eq ""} {
      give_up "no $check path through the symbol pins of $copy"
    }
    dict set figures ${copy}_symbol_hop_${check}_ps [format %.1f [expr {[$path slack] * 1e12}]]
  }
}

set handle [open $out_dir/crossing.rpt w]
puts $handle [join $crossing "\n"]
close $handle
report_checks -path_delay max -through $boundary_pins -group_path_count 3 -fields {slew cap} -digits 1 \
  >> $out_dir/crossing.rpt
report_checks -path_delay min -through $boundary_pins -group_path_count 3 -fields {slew cap} -digits 1 \
  >> $out_dir/crossing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt

dict set figures unannotated_pins $unannotated
dict set figures parasitics [expr {$dry_run ? "none" : "spef"}]
set handle [open $out_dir/figures.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
  puts "$key $value"
}
close $handle
foreach line $crossing {
  puts $line
}

if {$dry_run} {
  puts "flat timing: no parasitics were read, so this dry run judges nothing"
  exit 0
}
if {$unannotated} {
  puts "flat timing: FAIL, $unannotated loaded pins have no parasitics, so the figures do not count"
  exit 2
}
set negative 0
foreach key {setup_wns_ps hold_wns_ps} {
  if {[dict get $figures $key] < 0} {
    set negative 1
  }
}
puts "flat timing: [expr {$negative ? "FAIL, negative slack" : "PASS"}] ($mode, $corner)"
exit $negative
