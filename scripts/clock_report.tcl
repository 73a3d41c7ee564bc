proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting CLOCK_LEVEL]
set database [setting CLOCK_DB]
set netlist [setting CLOCK_NETLIST]
set accum_netlist [setting CLOCK_ACCUM_NETLIST]
set spef [setting CLOCK_SPEF]
set accum_spef [setting CLOCK_ACCUM_SPEF]
set estimate [setting CLOCK_ESTIMATE]
set corner [setting CLOCK_CORNER SS]
set accum_lib [setting CLOCK_ACCUM_LIB build/pmon_accum/views/pmon_accum_$corner.lib]
set accum_table [setting CLOCK_ACCUM_TABLE build/clockflat/pmon_accum/clock_table.txt]
set out_dir [setting CLOCK_OUT build/clockflat/$level[expr {$corner eq "SS" ? "" : "_$corner"}]]
set clock_name [setting CLOCK_NAME clk]
set sink_limit [setting CLOCK_SINK_LIMIT 600]
set window_limit [setting CLOCK_WINDOW_LIMIT 100]
set dry_run [setting CLOCK_NO_SPEF 0]
set demo_bad [setting CLOCK_DEMO_BAD]

# The clock at every partition pin, as the partition's budget states it: the late transition of
# each edge and the nominal delay of the falling edge after the rising one, in ps. The partition
# is closed against the slow corner's figures, which its constraints carry.
set pin_clock_budget {
  SS {rise 27.0 fall 25.0 offset 4.0}
  FF {rise 20.0 fall 19.0 offset 4.0}
}
set transition_tolerance [setting CLOCK_PIN_TRANSITION_TOLERANCE 10]
set offset_tolerance [setting CLOCK_PIN_OFFSET_TOLERANCE 2.5]
set accum_pin_clock [setting CLOCK_ACCUM_PIN_CLOCK build/clockflat/pmon_accum/pin_clock.txt]

set failed 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    set ::failed 1
  }
}

proc give_up {text} {
  puts "FAIL $text"
  puts "clock report: FAIL, nothing measured"
  exit 1
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "$what is missing: '$path'"
  }
}

if {$corner ni {SS FF}} {
  give_up "CLOCK_CORNER must be SS or FF, not '$corner'"
}
if {$demo_bad ni {"" pin share}} {
  give_up "CLOCK_DEMO_BAD must be pin or share, not '$demo_bad'"
}
if {$level ni {pmon_accum pmon flat}} {
  give_up "CLOCK_LEVEL must be pmon_accum, pmon (partitions as macros) or flat, not '$level'"
}
if {$database eq "" && $netlist eq ""} {
  give_up "name a database (CLOCK_DB) or a netlist (CLOCK_NETLIST)"
}
if {$database ne "" && [info commands read_db] eq ""} {
  give_up "a database needs openroad; sta takes netlists"
}
if {$level eq "flat" && $database ne ""} {
  give_up "the flat view is linked from netlists, not from a database"
}
if {$estimate ni {"" placement global_routing}} {
  give_up "CLOCK_ESTIMATE must be placement or global_routing, not '$estimate'"
}
if {$estimate ne "" && $database eq ""} {
  give_up "parasitics can be estimated only on a database"
}

set threads [setting CLOCK_THREADS 4]
if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
} else {
  sta::set_thread_count $threads
}

# the kit's Liberty has output-pin timing groups that OpenSTA warns about
suppress_msg 1212 1111

# libraries of one corner; the memories have one typical view
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM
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
if {$level eq "pmon"} {
  require_file $accum_lib "the partition's slow timing view"
  read_liberty $accum_lib
}

# design
set top [expr {$level eq "pmon_accum" ? "pmon_accum" : "pmon"}]
if {$database ne ""} {
  require_file $database "database"
  read_db $database
} else {
  require_file $netlist "netlist"
  read_verilog $netlist
  if {$level eq "flat"} {
    require_file $accum_netlist "partition netlist"
    read_verilog $accum_netlist
  }
  link_design $top
}

set copies {}
if {$top eq "pmon"} {
  foreach cell [get_cells -quiet u_accum*] {
    if {[get_property $cell ref_name] eq "pmon_accum"} {
      lappend copies [get_full_name $cell]
    }
  }
  set copies [lsort $copies]
  if {![llength $copies]} {
    give_up "no instance of pmon_accum in $top"
  }
}

# parasitics: each level's SPEF, or an estimate on a database before extraction
set parasitics ""
if {$spef ne ""} {
  require_file $spef "SPEF"
  read_spef $spef
  set parasitics "SPEF $spef"
}
if {$level eq "flat" && !$dry_run} {
  if {$spef eq ""} {
    give_up "the flat view needs the top's SPEF (CLOCK_SPEF)"
  }
  require_file $accum_spef "partition SPEF"
  foreach copy $copies {
    read_spef -path $copy $accum_spef
  }
  append parasitics ", $accum_spef under [join $copies {, }]"
}
if {$parasitics eq "" && $estimate eq ""} {
  if {!$dry_run} {
    give_up "no parasitics: name the level's SPEF (CLOCK_SPEF) or, on a database, CLOCK_ESTIMATE"
  }
  set parasitics "none (dry run)"
}

# the SDC propagates every clock once the tree is declared built
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC constraints/$top.func.sdc]

if {$estimate ne ""} {
  source $platform/setRC.tcl
  source flow/common/clock.tcl
  set_clock_wire_rc
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}

# A bad input for the checks below: the trunk's inverter in front of u_accum0 made weak, which
# moves that pin's transition and edges, or one clock leaf inside u_accum0 made slow, which
# widens that copy's spread.
if {$demo_bad eq "pin"} {
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_accum0/clk]] -filter "direction == output"]]
  puts "demo-bad: [get_full_name $leaf] ([get_property $leaf ref_name]) made INVx2_ASAP7_75t_R"
  replace_cell $leaf INVx2_ASAP7_75t_R
} elseif {$demo_bad eq "share"} {
  if {$level ne "flat"} {
    give_up "CLOCK_DEMO_BAD=share needs the flat view"
  }
  set register [lindex [get_cells -hierarchical -filter "ref_name =~ DFFL*" u_accum0/*] 0]
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $register -filter "is_clock == 1"]] -filter "direction == output"]]
  puts "demo-bad: [get_full_name $leaf] ([get_property $leaf ref_name]) made BUFx2_ASAP7_75t_L"
  replace_cell $leaf BUFx2_ASAP7_75t_L
}

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} {
  give_up "no clock $clock_name in the constraints"
}
if {![$clock is_propagated]} {
  give_up "$clock_name is not a propagated clock"
}
puts "clock report: $level, $clock_name at $corner, parasitics $parasitics"
worst_slack -max

# Every net of the clock network must be in a SPEF. The tree's dummy loads drive no net and
# are left out.
if {[string match SPEF* $parasitics]} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing 0
  set clock_missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+)} $line -> count]} {
      incr missing $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin_error port [get_ports $name]]
      }
      if {![llength $pin] || [$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] < 2} {
        continue
      }
      if {[sta::is_clock $pin]} {
        lappend clock_missing $name
      }
    }
  }
  puts "note: $missing drivers have no or partial parasitics"
  if {[llength $clock_missing]} {
    verdict 0 "[llength $clock_missing] pins of the clock network lack parasitics, among them [lrange $clock_missing 0 4]"
  } else {
    verdict 1 "every net of the clock network has parasitics"
  }
}

# The active edge of a clock pin, from its clock-to-output or check arcs; empty for a clock
# gate, whose output is itself on the clock network.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {$active eq "" && $role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Early (min) or late (max) arrival of the main clock's edge at a pin, in ps after that edge
# leaves the clock port. The clock and its source edge are read from the path tag, because
# OpenSTA's Tcl layer has no other accessor for them.
proc clock_arrival {vertex edge side} {
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> name mark kind]} {
      continue
    }
    if {$name ne $::clock_name || $kind ne "prop"} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [$::clock time $source]) * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# {early nominal late} of a pin, nominal being midway between the two derates
proc pin_insertion {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set early [clock_arrival $vertex $edge min]
  set late [clock_arrival $vertex $edge max]
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list $early [expr {($early + $late) / 2.0}] $late]
}

proc copy_of {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return ""
}

proc instance_names {cells} {
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# sinks: register and memory clock pins of the main clock
set sinks {}
set partition_pins {}
set unclocked {}
set other_clocks 0

# all_registers gives a memory only the clock of its outputs, so the write clock pins of the
# register files are added from the memories' own clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
foreach {name pin} $clock_pins {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set edge [active_edge $pin]
  if {$ref eq "pmon_accum" || $edge eq ""} {
    continue
  }
  set insertion [pin_insertion $pin $edge]
  if {![llength $insertion]} {
    if {[llength [get_property $pin clocks]]} {
      incr other_clocks
    } else {
      lappend unclocked $name
    }
    continue
  }
  set kind [expr {[string match fake* $ref] ? "macro" : "flop"}]
  lappend sinks [list $name [get_full_name $cell] $kind [copy_of $name] {*}$insertion]
}

# The earliest leaf load on a clock net, as {name early nominal late}. In the flat view a
# partition's clock pin is hierarchical and has no arrival of its own, so its first load stands
# for it. Alone, the partition's first load shows what the SDC's driving cell and the pin's wire
# add, which in the flat design is the top's.
proc first_load {net} {
  set best {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set insertion [pin_insertion $pin rise]
    if {[llength $insertion] && (![llength $best] || [lindex $insertion 0] < [lindex $best 1])} {
      set best [list [get_full_name $pin] {*}$insertion]
    }
  }
  return $best
}

set pin_objects {}
if {$level eq "pmon"} {
  foreach copy $copies {
    set insertion [pin_insertion [get_pins $copy/clk] rise]
    if {[llength $insertion]} {
      dict set partition_pins $copy $insertion
      dict set pin_objects $copy [get_pins $copy/clk]
    }
  }
} elseif {$level eq "flat"} {
  foreach copy $copies {
    set load [first_load [get_nets -quiet $copy/clk]]
    if {[llength $load]} {
      dict set partition_pins $copy [lrange $load 1 3]
      dict set pin_objects $copy [get_pins [lindex $load 0]]
    }
  }
} else {
  set pin_load [first_load [get_nets -quiet clk]]
  if {![llength $pin_load]} {
    give_up "the clk port reaches no leaf pin"
  }
}

if {![llength $sinks]} {
  give_up "no sink of $clock_name has a propagated arrival"
}
if {$other_clocks} {
  puts "note: $other_clocks register clock pins belong to other clocks and are not judged"
}
if {[llength $unclocked]} {
  verdict 0 "[llength $unclocked] register clock pins are reached by no clock, among them [lrange $unclocked 0 4]"
} else {
  verdict 1 "every register clock pin is reached by a clock"
}
foreach copy $copies {
  verdict [dict exists $partition_pins $copy] "$copy: clock pin reached by $clock_name"
}

# {rise fall offset}: the late transition of each edge at a pin and the nominal delay of its
# falling edge after its rising one
proc pin_clock {pin} {
  set rise [pin_insertion $pin rise]
  set fall [pin_insertion $pin fall]
  if {![llength $rise] || ![llength $fall]} {
    return {}
  }
  return [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [expr {[lindex $fall 1] - [lindex $rise 1]}]]
}

# The clock at each partition pin against the partition's budget. Flat, the pin is hierarchical
# and its first load stands for it. The wire between them slows the edges, so there the
# transition is held to the first load's in the partition's own report, whose constraints give
# the pin the budget's clock, and only at SS, where that report runs.
set budget [dict get $pin_clock_budget $corner]
set reference [list [dict get $budget rise] [dict get $budget fall] "the budget"]
if {$level eq "flat" && $corner eq "SS"} {
  require_file $accum_pin_clock "the partition's clock at its first load"
  set handle [open $accum_pin_clock]
  set text [read $handle]
  close $handle
  if {![regexp {^first_load (\S+) rise ([0-9.]+) fall ([0-9.]+) offset (-?[0-9.]+)\s*$} $text -> name load_rise load_fall]} {
    give_up "$accum_pin_clock does not give the first load's clock"
  }
  set reference [list $load_rise $load_fall "the partition's own first load"]
}
dict for {copy pin} $pin_objects {
  set measured [pin_clock $pin]
  if {![llength $measured]} {
    verdict 0 "$copy clk pin: no rising or no falling arrival at $corner"
    continue
  }
  lassign $measured rise fall offset
  lassign $reference reference_rise reference_fall reference_name
  set text [format "%s clk pin transition at %s: rise %.1f ps, fall %.1f ps at %s against %.1f and %.1f +-%g ps, %s" \
    $copy $corner $rise $fall [get_full_name $pin] $reference_rise $reference_fall $transition_tolerance $reference_name]
  if {$level eq "flat" && $corner ne "SS"} {
    puts "figure $text is not judged flat at $corner; the top's report judges the pin itself"
  } else {
    verdict [expr {abs($rise - $reference_rise) <= $transition_tolerance && abs($fall - $reference_fall) <= $transition_tolerance}] $text
  }
  verdict [expr {abs($offset - [dict get $budget offset]) <= $offset_tolerance}] \
    [format "%s clk pin falling edge at %s: %.1f ps after the rising one against %.1f +-%g ps" \
    $copy $corner $offset [dict get $budget offset] $offset_tolerance]
}

# Alone, the constraints' driving cell gives the pin its clock, and the first load shows what the
# flat report holds the copies' first loads to.
if {$level eq "pmon_accum"} {
  set measured [pin_clock [sta::get_port_pin_error port [get_ports clk]]]
  if {[llength $measured]} {
    puts [format "note: the constraints give the clk pin at %s a transition of %.1f ps rising and %.1f ps falling, and the falling edge %.1f ps after the rising one" \
      $corner {*}$measured]
  }
  set measured [pin_clock [get_pins [lindex $pin_load 0]]]
  if {![llength $measured]} {
    give_up "no rising or no falling arrival at the first load [lindex $pin_load 0]"
  }
  file mkdir $out_dir
  set handle [open $out_dir/pin_clock.txt w]
  puts $handle [format "first_load %s rise %.1f fall %.1f offset %.1f" [lindex $pin_load 0] {*}$measured]
  close $handle
  puts [format "note: its first load %s sees %.1f ps rising and %.1f ps falling, the falling edge %.1f ps late" \
    [lindex $pin_load 0] {*}$measured]
}
if {$corner ne "SS"} {
  puts "note: at $corner only the clock at the partition pins is judged; the window, the cap and the shares are judged at SS"
  puts "clock report: [expr {$failed ? "FAIL" : "PASS"}], $level at $corner"
  exit $failed
}

# registers that the given pins feed, and registers that drive the other given pins
proc port_registers {feeding driven} {
  set names [instance_names [get_fanout -from $feeding -endpoints_only -flat -only_cells]]
  return [dict merge $names [instance_names [get_fanin -to $driven -startpoints_only -flat -only_cells]]]
}

# Boundary registers take the symbol, control and reset pins or drive the drain pins. At the
# top, the pins of the partitions lead both ways, to the boundary registers inside and to the
# hop and drain return registers outside, and the symbol and rate ports add the top's capture
# and rate registers.
set hop_pins {rst_n sym_valid sym_point[*] sym_err_i[*] sym_err_q[*] ctl_close ctl_inject_*}
set drain_pins {drain_*}
set boundary {}
set top_port_registers {}
if {$level eq "pmon_accum"} {
  set boundary [port_registers [get_ports $hop_pins] [get_ports $drain_pins]]
} else {
  set partition_signals {}
  foreach copy $copies {
    foreach pattern [concat $hop_pins $drain_pins] {
      lappend partition_signals {*}[get_pins $copy/$pattern]
    }
  }
  set found [port_registers $partition_signals $partition_signals]
  set found [dict merge $found [port_registers [get_ports {sym_valid sym_point[*] sym_err_i[*] sym_err_q[*]}] \
    [get_ports {rate_valid rate_x[*] rate_y[*]}]]]
  foreach name [dict keys $found] {
    if {$name in $copies} {
      continue
    } elseif {[copy_of $name/] eq ""} {
      dict set top_port_registers $name 1
    } else {
      dict set boundary $name 1
    }
  }
}

# partition figures from its own report, for the top with the partitions as macros
set table_rows {}
if {$level eq "pmon"} {
  require_file $accum_table "the partition's clock table"
  set handle [open $accum_table]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(group|macro|latest|earliest|pinload)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> kind name count early low mean high late]} {
      lappend table_rows [list $kind $name $count $early $low $mean $high $late]
    }
  }
  close $handle
  if {![llength [lsearch -all -index 0 $table_rows group]]} {
    give_up "no group rows in $accum_table"
  }
  set pin_load_row [lsearch -inline -index 0 $table_rows pinload]
  if {![llength $pin_load_row]} {
    give_up "no pin load row in $accum_table"
  }
  set load_early [lindex $pin_load_row 3]
  set load_nominal [lindex $pin_load_row 4]
  set load_late [lindex $pin_load_row 7]
}

proc statistics {records} {
  set count [llength $records]
  if {!$count} {
    return [list 0 - - - - -]
  }
  set early [lmap record $records {lindex $record 0}]
  set nominal [lmap record $records {lindex $record 1}]
  set late [lmap record $records {lindex $record 2}]
  return [list $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$nominal] \
    [expr {[tcl::mathop::+ {*}$nominal] / $count}] [tcl::mathfunc::max {*}$nominal] [tcl::mathfunc::max {*}$late]]
}

set rows {}
proc add_row {kind name figures} {
  lappend ::rows [list $kind $name {*}$figures]
}

proc budget {label figures target tolerance} {
  lassign $figures count early low mean high late
  if {!$count} {
    puts "budget $label: no sinks"
    return
  }
  set inside [expr {$low >= $target - $tolerance && $high <= $target + $tolerance}]
  puts [format "budget %s: %d sinks, nominal %.1f / %.1f / %.1f ps (min / mean / max) against %g +-%g ps, %s" \
    $label $count $low $mean $high $target $tolerance [expr {$inside ? "inside" : "outside"}]]
}

# the partition's share of the window: every sink within the spread of each other, nominal
proc spread_verdict {label figures limit} {
  lassign $figures count early low mean high late
  if {!$count} {
    verdict 0 "$label: no sinks"
    return
  }
  verdict [expr {$high - $low <= $limit}] [format "%s: nominal spread %.1f ps (%.1f to %.1f) against %g ps" \
    $label [expr {$high - $low}] $low $high $limit]
}

proc mean_verdict {label figures tolerance} {
  lassign $figures count early low mean high late
  if {!$count} {
    verdict 0 "$label: no sinks"
    return
  }
  set off [expr {max($high - $mean, $mean - $low)}]
  verdict [expr {$off <= $tolerance}] [format "%s: %.1f ps from their mean of %.1f ps at most, against %g ps" \
    $label $off $mean $tolerance]
}

proc records_of {selection} {
  return [lmap sink $selection {lrange $sink 4 6}]
}

# records {early nominal late} measured from a pin that itself arrives at {early nominal late}
proc shifted {records pin} {
  lassign $pin pin_early pin_nominal pin_late
  return [lmap record $records {
    lassign $record early nominal late
    list [expr {$early - $pin_early}] [expr {$nominal - $pin_nominal}] [expr {$late - $pin_late}]
  }]
}

set measured [llength $sinks]
set latest {}
set earliest {}
proc note_latest {name late} {
  if {![llength $::latest] || $late > [lindex $::latest 1]} {
    set ::latest [list $name $late]
  }
}
proc note_earliest {name early} {
  if {![llength $::earliest] || $early < [lindex $::earliest 1]} {
    set ::earliest [list $name $early]
  }
}

set partition_over 0
if {$level eq "pmon_accum"} {
  set flops [lsearch -all -inline -index 2 $sinks flop]
  set macros [lsearch -all -inline -index 2 $sinks macro]
  set boundary_sinks [lmap sink $sinks {expr {[dict exists $boundary [lindex $sink 1]] ? $sink : [continue]}}]
  add_row group flops [statistics [records_of $flops]]
  add_row group macro_pins [statistics [records_of $macros]]
  add_row group boundary_registers [statistics [records_of $boundary_sinks]]
  add_row group all [statistics [records_of $sinks]]
  foreach sink [lsort -index 0 $macros] {
    add_row macro [lindex $sink 0] [statistics [list [lrange $sink 4 6]]]
  }
  add_row pinload [lindex $pin_load 0] [statistics [list [lrange $pin_load 1 3]]]
  spread_verdict "partition sinks from the clk pin" [statistics [records_of $sinks]] [setting CLOCK_SPREAD_LIMIT 25]
  mean_verdict "partition boundary registers" [statistics [records_of $boundary_sinks]] [setting CLOCK_BOUNDARY_LIMIT 10]
  puts [format "budget note: %.1f ps of these lie between the clk pin and its first load (%s), the SDC's driving cell and the pin's wire" \
    [lindex $pin_load 2] [lindex $pin_load 0]]
  verdict [expr {[llength $boundary_sinks] > 0}] "boundary registers found ([llength $boundary_sinks])"
} else {
  set top_sinks [lsearch -all -inline -index 3 -exact $sinks ""]
  set top_flops [lsearch -all -inline -index 2 $top_sinks flop]
  set top_macros [lsearch -all -inline -index 2 $top_sinks macro]
  set port_sinks [lmap sink $top_sinks {expr {[dict exists $top_port_registers [lindex $sink 1]] ? $sink : [continue]}}]
  foreach copy $copies {
    if {![dict exists $partition_pins $copy]} {
      continue
    }
    set pin [dict get $partition_pins $copy]
    add_row pin $copy/clk [statistics [list $pin]]
    if {$level eq "flat"} {
      set copy_sinks [lsearch -all -inline -index 3 -exact $sinks $copy]
      set copy_boundary [lmap sink $copy_sinks {expr {[dict exists $boundary [lindex $sink 1]] ? $sink : [continue]}}]
      verdict [expr {[llength $copy_sinks] > 0}] "$copy: sinks measured ([llength $copy_sinks])"
      add_row group $copy/sinks [statistics [records_of $copy_sinks]]
      add_row group $copy/boundary_registers [statistics [records_of $copy_boundary]]
      add_row group $copy/sinks_from_pin [statistics [shifted [records_of $copy_sinks] $pin]]
      spread_verdict "$copy sinks from its clk pin" [statistics [shifted [records_of $copy_sinks] $pin]] [setting CLOCK_SPREAD_LIMIT 25]
      mean_verdict "$copy boundary registers" [statistics [shifted [records_of $copy_boundary] $pin]] [setting CLOCK_BOUNDARY_LIMIT 10]
      foreach sink [lsort -index 0 [lsearch -all -inline -index 2 $copy_sinks macro]] {
        add_row macro [lindex $sink 0] [statistics [list [lrange $sink 4 6]]]
      }
    } else {
      # Partition sinks stand at the pin's arrival plus the partition's own figures from its
      # first load on, because the pin's arrival already carries the top's driver.
      lassign $pin pin_early pin_nominal pin_late
      set offset_early [expr {$pin_early - $load_early}]
      set offset_nominal [expr {$pin_nominal - $load_nominal}]
      set offset_late [expr {$pin_late - $load_late}]
      foreach row $table_rows {
        lassign $row kind name count early low mean high late
        if {$kind eq "pinload"} {
          continue
        } elseif {$kind eq "latest"} {
          note_latest $copy/$name [expr {$offset_late + $late}]
          continue
        } elseif {$kind eq "earliest"} {
          note_earliest $copy/$name [expr {$offset_early + $early}]
          continue
        }
        set figures [list $count [expr {$offset_early + $early}] [expr {$offset_nominal + $low}] \
          [expr {$offset_nominal + $mean}] [expr {$offset_nominal + $high}] [expr {$offset_late + $late}]]
        add_row $kind $copy/$name $figures
        set from_pin [list $count [expr {$early - $load_early}] [expr {$low - $load_nominal}] \
          [expr {$mean - $load_nominal}] [expr {$high - $load_nominal}] [expr {$late - $load_late}]]
        if {$name eq "all"} {
          incr measured $count
          if {[lindex $figures end] > $sink_limit} {
            incr partition_over
          }
          spread_verdict "$copy sinks from its clk pin" $from_pin [setting CLOCK_SPREAD_LIMIT 25]
        } elseif {$name eq "boundary_registers"} {
          mean_verdict "$copy boundary registers" $from_pin [setting CLOCK_BOUNDARY_LIMIT 10]
        }
      }
    }
  }
  add_row group top_flops [statistics [records_of $top_flops]]
  add_row group top_port_registers [statistics [records_of $port_sinks]]
  foreach sink [lsort -index 0 $top_macros] {
    add_row macro [lindex $sink 0] [statistics [list [lrange $sink 4 6]]]
  }
  set pin_figures [statistics [dict values $partition_pins]]
  spread_verdict "partition clk pins from the clk port" $pin_figures [setting CLOCK_PIN_LIMIT 5]
  budget "top flops and memory clock pins from the clk port" [statistics [records_of $top_sinks]] 300 25
  budget "top port registers from the clk port" [statistics [records_of $port_sinks]] 300 10
  verdict [expr {[llength $port_sinks] > 0}] "top port registers found ([llength $port_sinks])"
}

# limits over every sink, memory clock pins included
set over 0
foreach sink $sinks {
  lassign $sink name cell kind copy early nominal late
  note_latest $name $late
  note_earliest $name $early
  if {$late > $sink_limit} {
    incr over
  }
}
set latest_measured [lindex [lsort -real -index 6 $sinks] end]

# a built tree puts buffers or inverters between the port and the sinks
proc tree_cells {name} {
  set pin [get_pins $name]
  set cells 0
  set paths [[lindex [$pin vertices] 0] path_iterator [active_edge $pin] max]
  if {[$paths has_next]} {
    foreach step [[$paths next] pins] {
      set cell [[$step instance] liberty_cell]
      if {$cell ne "NULL" && [$step is_driver] && ([$cell is_buffer] || [$cell is_inverter])} {
        incr cells
      }
    }
  }
  $paths finish
  return $cells
}
set depth [tree_cells [lindex $latest_measured 0]]
verdict [expr {$depth > 0}] "clock tree built: $depth buffers and inverters from the port to [lindex $latest_measured 0]"
lassign $latest latest_name latest_time
lassign $earliest earliest_name earliest_time
set window [expr {$latest_time - $earliest_time}]
add_row window all [list $measured $earliest_time - - - $latest_time]
add_row latest $latest_name [list 1 - - - - $latest_time]
add_row earliest $earliest_name [list 1 $earliest_time - - - -]

# the table, also printed a line at a time, and the list of sinks
file mkdir $out_dir
set lines [list "# $level, $clock_name at $corner, parasitics $parasitics" \
  "# insertion delay in ps from the clock edge at the level's clk port; min, mean and max are nominal" \
  [format "%-8s %-56s %6s %9s %8s %8s %8s %9s" kind name sinks early_min min mean max late_max]]
foreach row $rows {
  set fields [lmap value [lrange $row 3 end] {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}]
  lappend lines [format "%-8s %-56s %6s %9s %8s %8s %8s %9s" {*}[lrange $row 0 2] {*}$fields]
}
set handle [open $out_dir/clock_table.txt w]
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle
set handle [open $out_dir/clock_sinks.txt w]
foreach sink [lsort -index 0 $sinks] {
  lassign $sink name cell kind copy early nominal late
  puts $handle [format "%-6s %8.1f %8.1f %8.1f %s" $kind $early $nominal $late $name]
}
close $handle

# skew of each partition copy and memory clock pin against every sink of the clock, flat only
proc skew_line {kind name records} {
  set early [tcl::mathfunc::min {*}[lmap record $records {lindex $record 0}]]
  set late [tcl::mathfunc::max {*}[lmap record $records {lindex $record 2}]]
  set nominal [expr {[tcl::mathop::+ {*}[lmap record $records {lindex $record 1}]] / [llength $records]}]
  set within [expr {[llength $records] > 1 ? [format %.1f [expr {$late - $early}]] : "-"}]
  set domain [expr {max($late - $::earliest_time, $::latest_time - $early)}]
  return [format "%-9s %-56s %6d %9.1f %8.1f %9.1f %8s %8.1f" $kind $name [llength $records] $early $nominal $late $within $domain]
}
if {$level eq "flat"} {
  set skew_lines [list "# $level, $clock_name at $corner, parasitics $parasitics" \
    "# insertion delay in ps from the clock edge at the clk port; skew with OCV, the latest late less the earliest early arrival, within the row's own sinks and against every sink of $clock_name" \
    [format "%-9s %-56s %6s %9s %8s %9s %8s %8s" kind name sinks early_min mean late_max within domain]]
  foreach copy $copies {
    set copy_sinks [lsearch -all -inline -index 3 -exact $sinks $copy]
    if {![llength $copy_sinks]} {
      continue
    }
    lappend skew_lines [skew_line partition $copy [records_of $copy_sinks]]
    foreach sink [lsort -index 0 [lsearch -all -inline -index 2 $copy_sinks macro]] {
      lappend skew_lines [skew_line memory [lindex $sink 0] [list [lrange $sink 4 6]]]
    }
  }
  lappend skew_lines [skew_line top top_sinks [records_of $top_sinks]]
  foreach sink [lsort -index 0 $top_macros] {
    lappend skew_lines [skew_line memory [lindex $sink 0] [list [lrange $sink 4 6]]]
  }
  lappend skew_lines [skew_line window all [records_of $sinks]]
  set handle [open $out_dir/clock_skew.txt w]
  foreach line $skew_lines {
    puts $handle $line
    puts $line
  }
  close $handle
}

set counted "$over sinks"
if {$level eq "pmon"} {
  append counted " and $partition_over partition copies"
}
verdict [expr {$over + $partition_over == 0}] [format "insertion delay: %s over %g ps, latest %.1f ps late at %s" \
  $counted $sink_limit $latest_time $latest_name]
verdict [expr {$window <= $window_limit}] [format "skew window with OCV: %.1f ps against %g ps (late %.1f ps at %s, early %.1f ps at %s)" \
  $window $window_limit $latest_time $latest_name $earliest_time $earliest_name]
if {$estimate ne ""} {
  puts "note: parasitics are estimated from $estimate, so the figures are estimates"
}
if {$level eq "pmon"} {
  puts "note: partition sinks are the pin's arrival plus the figures of $accum_table"
}
if {$dry_run && $parasitics eq "none (dry run)"} {
  puts "note: no parasitics were read, so this dry run measures nothing that counts"
  set failed 1
}
puts "clock report: [expr {$failed ? "FAIL" : "PASS"}], table in $out_dir/clock_table.txt"
exit $failed
