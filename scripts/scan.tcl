# Every DFFHQN or DFFLQN flop becomes the SDFH or SDFL of the same size and
# threshold voltage. SI takes the flop's own QN until the chains are stitched.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin == "NULL"} {
      error "scan: no scan twin for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {[dict get $nets QN] == "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] is left without scan"
    }
  }
  global_connect
  return $swapped
}

# order a set of flops down a column (strips from the north, alternating
# east and west) or up it (strips from the south)
proc scan_serpentine {flops direction strip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach flop $flops {
    set location [$flop getLocation]
    set row [expr {int([lindex $location 1] / ($strip * $dbu))}]
    dict lappend rows $row [list [lindex $location 0] $flop]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction == "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set members [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# a chain runs down the west half of its column and back up the east half,
# so that it starts and ends near the north edge
proc scan_loop {flops strip} {
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  return [concat [scan_serpentine $west down $strip] [scan_serpentine $east up $strip]]
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Links the flops of one chain from scan_in[index] to scan_out[index]. The
# old driver of scan_out, a tie cell, is removed once it drives nothing.
# The old driver of a scan output, a tie cell behind the buffers that
# synthesis and port buffering put there, drives nothing once the chain
# takes the port. Each dead buffer and tie is removed, then its net, because
# the dead net keeps the port's name and would read as a second driver.
proc scan_remove_dead {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      return
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_link {index flops} {
  set block [ord::get_db_block]
  set previous [scan_port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old != "NULL"} {
    scan_remove_dead $old
  }
}

# Chains 0 to 2 split the rising-edge flops into three columns of equal
# count from west to east; chain 3 takes every falling-edge flop.
proc scan_stitch {strip} {
  set block [ord::get_db_block]
  set rising {}
  set falling {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend rising $inst
    } elseif {[string match SDFL* $master]} {
      lappend falling $inst
    }
  }
  set rising [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $rising]
  set count [llength $rising]
  set lengths {}
  for {set chain 0} {$chain < 3} {incr chain} {
    set first [expr {$chain * $count / 3}]
    set last [expr {($chain + 1) * $count / 3 - 1}]
    set flops [scan_loop [lrange $rising $first $last] $strip]
    scan_link $chain $flops
    lappend lengths [llength $flops]
  }
  set flops [scan_loop $falling $strip]
  scan_link 3 $flops
  lappend lengths [llength $flops]
  return $lengths
}
