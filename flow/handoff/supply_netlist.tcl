set level $::env(LEVEL)
set database $::env(DATABASE)
set netlist $::env(NETLIST)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir [file dirname $netlist]

read_db $database
set block [ord::get_db_block]

# supply terminals off their net
proc loose_supplies {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loose
}

# Terminals that the database left off their supply are joined by the level's own global
# connection rules, in this session only. The layout joins them through the rails anyway.
set loose [loose_supplies $block]
puts "handoff: [llength $loose] supply terminals off their net in $level.odb"
if {[llength $loose]} {
  puts "handoff: first [lrange $loose 0 4]"
  global_connect
  set loose [loose_supplies $block]
  if {[llength $loose]} {
    puts "handoff: [llength $loose] supply terminals still off their net, first [lrange $loose 0 4]"
    exit 1
  }
}

# the supplies as ports of the module
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type || ![llength [$net getBTerms]]} {
    puts "handoff: no $type port $name on $level"
    exit 1
  }
}

# instances by kind
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kinds [$master getName]
  } else {
    dict incr kinds [string tolower [$master getType]]
  }
}
dict for {kind count} $kinds {
  puts "handoff: $count $kind"
}

# The writer has no option for a title, so the netlist is written aside and copied behind two
# comment lines. The top's file takes the partition's module first, like the plain netlist.
set written $work_dir/$level.pg.v
write_verilog -include_pwr_gnd $written
set sink [open $netlist w]
puts $sink "// $level with VDD and VSS on every instance and as ports, for LVS, written by"
puts $sink "// flow/handoff/supply_netlist.tcl with write_verilog -include_pwr_gnd from [file tail $database]"
if {[info exists ::env(PARTITION_NETLIST)]} {
  set source [open $::env(PARTITION_NETLIST)]
  while {[gets $source line] >= 0} {
    if {![string match "//*" $line]} {
      puts $sink $line
      break
    }
  }
  fcopy $source $sink
  close $source
}
set source [open $written]
fcopy $source $sink
close $source
close $sink
puts "handoff: [file tail $netlist] written"
