set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# the kit's Liberty has output-pin timing groups that OpenSTA warns about
suppress_message STA 1212

# the fast SIMPLE RVT library is a later release whose XOR and half-adder
# arcs are split by condition, which OpenSTA reports cell by cell
suppress_message STA 1111

# corners: slow for setup, fast for hold, both with every threshold voltage
proc kit_libraries {corner} {
  global lib_dir
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

set macro_names {fakeregfile_64x64}
if {$level == "pmon"} {
  set macro_names {fakeram7_128x64 fakeram7_256x32 fakeram7_64x28}
}

# the macros ship only a typical view, which serves both corners; the SDC
# derates it by 10%
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach lib [kit_libraries $kit_corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc read_kit_views {} {
  global platform_dir macro_names
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
}

set sdc_file constraints/$level.func.sdc

proc set_flow_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M2-M6
  set_global_routing_layer_adjustment M2-M6 0.25
}

# cells the flow never adds: weak and odd sizes, and flops without a scan
# input, which would fall out of the chains
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# The flow leaves scan_en free, so that repair buffers its net and later
# hold repair sees the shift paths; the sign-off modes fix it by case
# analysis.
proc read_flow_sdc {} {
  global sdc_file
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

proc open_stage {name} {
  global build_dir flow_dont_use
  read_db $build_dir/$name.odb
  set_flow_layers
  read_flow_sdc
  set_dont_use $flow_dont_use
}

# cells added by repair join the supplies before every checkpoint
proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
}

# ideal clocks before the tree carry the partition's latency budget
proc set_ideal_latency {} {
  if {$::level == "pmon_accum"} {
    set_clock_latency 160 [get_clocks clk]
  }
}

# slack at the slow (setup) and fast (hold) corners, cell count and area
# without taps, the SLVT share of cells, and utilization over the core
# counting cells, taps and macros
proc report_stage {name} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set handle [open $report_dir/$name.rpt w]
  puts $handle [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
  puts $handle [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
  puts $handle [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  close $handle
  puts [exec cat $report_dir/$name.rpt]
}
