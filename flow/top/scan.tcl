source scripts/scan.tcl

# The partition's scan_swap stops at any flop left without scan, and the top keeps two on purpose:
# the first stages of its reset synchronizers, which need an asynchronous clear that no ASAP7 scan
# flop has. This swap passes over exactly those.
proc top_scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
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
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      lappend kept [$inst getName]
    } elseif {[regexp {^DFF} $master]} {
      error "scan: [$inst getName] is left without scan"
    }
  }
  if {[llength $kept] != 4} {
    error "scan: expected the four synchronizer flops without scan, found $kept"
  }
  global_connect
  return $swapped
}

# the port a clock pin hangs from, through buffers, inverters and clock gates, and whether it is inverted
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net == "NULL"} {
      return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $inverted]
    }
  }
}

# the domain of a scan flop: its clock port and its active edge
proc scan_domain {flop} {
  lassign [clock_source [$flop findITerm CLK]] port inverted
  set falling [string match SDFL* [[$flop getMaster] getName]]
  set edge [expr {$falling != $inverted ? "fall" : "rise"}]
  return "$port $edge"
}

# Nets that carry a synchronized reset: the outputs of the two domains' reset registers
# (main_rst_n and reg_domain_rst_n), and every net reached from them through buffers, inverters
# and plain copy registers such as the partitions' reset registers in the hops.
proc reset_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    if {[regexp {^(main_rst_n|reg_domain_rst_n)\$} [$inst getName]] && [$inst findITerm QN] != "NULL"} {
      lappend pending [[$inst findITerm QN] getNet]
    }
  }
  if {[llength $pending] != 2} {
    error "scan: expected the two domains' reset registers, found [llength $pending]"
  }
  set found [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net == "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] == "D"} {
        foreach pin {QN Q} {
          if {[$inst findITerm $pin] != "NULL"} {
            lappend pending [[$inst findITerm $pin] getNet]
          }
        }
      }
    }
  }
  return $found
}

# A flop with a synchronous reset, whose D comes from a gate that a reset net drives, and whose
# gate reads no other domain and no port, so that it is no synchronizer stage.
proc reset_flop {flop resets} {
  set domain [scan_domain $flop]
  set net [[$flop findITerm D] getNet]
  set gate "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate == "NULL" || [string match *sync* [$flop getName]]} {
    return 0
  }
  set reset 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set input [$iterm getNet]
    if {[dict exists $resets [$input getName]]} {
      set reset 1
    }
    if {[llength [$input getBTerms]]} {
      return 0
    }
    foreach other [$input getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] findITerm CLK] != "NULL" && [scan_domain [$other getInst]] != $domain} {
        return 0
      }
    }
  }
  return $reset
}

# In the functional mode scan_out shows the last flop of its chain, which must be known after
# reset. A datapath register without a reset is unknown until data reaches it, so each chain ends
# on the flop with a synchronous reset that lies nearest its last one.
proc scan_end_on_reset {flops resets} {
  set last [lindex $flops end]
  if {[reset_flop $last $resets]} {
    return $flops
  }
  lassign [$last getLocation] x y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    if {[reset_flop $flop $resets]} {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "scan: no flop with a reset in the chain that ends on [$last getName]"
  }
  set flop [lindex $flops $best]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "scan: chain ends on %s, %.1f um from %s" [$flop getName] [expr {$best_distance / double($dbu)}] [$last getName]]
  return [linsert [lreplace $flops $best $best] end $flop]
}

# The rising-edge flops of clk are split by x into columns, one chain each, so that no chain is
# much longer than a partition's; the last two chains take the falling-edge flops of clk and the
# flops of reg_clk. A flop of any other domain stops the flow.
proc top_scan_stitch {strip chain_count} {
  set block [ord::get_db_block]
  set domains [dict create "clk rise" {} "clk fall" {} "reg_clk rise" {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_domain $inst]
    if {![dict exists $domains $domain]} {
      error "scan: [$inst getName] is clocked by '$domain', which has no chain"
    }
    dict lappend domains $domain $inst
  }
  set rising [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [dict get $domains "clk rise"]]
  set columns [expr {$chain_count - 2}]
  set chains {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $rising] / $columns}]
    set last [expr {($column + 1) * [llength $rising] / $columns - 1}]
    lappend chains [lrange $rising $first $last]
  }
  lappend chains [dict get $domains "clk fall"] [dict get $domains "reg_clk rise"]
  set resets [reset_nets]
  set lengths {}
  set index 0
  foreach flops $chains {
    if {[llength $flops] < 2} {
      error "scan: chain $index would hold [llength $flops] flops"
    }
    set order [scan_end_on_reset [scan_loop $flops $strip] $resets]
    scan_link $index $order
    lappend lengths [llength $order]
    incr index
  }
  return $lengths
}
