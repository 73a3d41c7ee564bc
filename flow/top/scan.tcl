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

# A chain must not end on the first stage of a synchronizer, whose D comes from another domain.
proc scan_end_clear {flops} {
  set last [lindex $flops end]
  set domain [scan_domain $last]
  set net [[$last findITerm D] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver findITerm CLK] != "NULL"} {
      if {[scan_domain $driver] != $domain} {
        return [linsert [lrange $flops 0 end-1] end-1 $last]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    return [linsert [lrange $flops 0 end-1] end-1 $last]
  }
  return $flops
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
  set lengths {}
  set index 0
  foreach flops $chains {
    if {[llength $flops] < 2} {
      error "scan: chain $index would hold [llength $flops] flops"
    }
    set order [scan_end_clear [scan_loop $flops $strip]]
    scan_link $index $order
    lappend lengths [llength $order]
    incr index
  }
  return $lengths
}
