set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set view $::env(VIEW)
set path $::env(VIEW_FILE)

# an abstract on the kit's technology, or a timing model counted bit by bit
if {$view eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $path
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    puts "check: lef $level no macro"
    exit 1
  }
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts [format "check: lef %s pins %d size %.3f %.3f" $level $signals \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  exit
}

# The partition's model is written from its database, whose supply terminals come out as plain
# input pins, so supplies are counted apart.
read_liberty $path
set cell [get_lib_cells -quiet ${level}_$view/$level]
if {![llength $cell]} {
  puts "check: liberty ${level}_$view no cell"
  exit 1
}
set bits 0
set supplies 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus] || [$port is_bundle]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr bits
    }
    $members finish
  } elseif {[$port is_pwr_gnd] || [get_name $port] in {VDD VSS}} {
    incr supplies
  } else {
    incr bits
  }
}
$ports finish
puts "check: liberty ${level}_$view pins $bits supplies $supplies"
