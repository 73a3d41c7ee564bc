set platform $::env(FLOW_HOME)/platforms/asap7

# kit cells and memories of one corner; the memories have one typical view, which stands in at
# every corner
proc read_kit_libraries {corner {scene ""}} {
  global platform
  set dir $platform/lib/NLDM
  set option {}
  if {$scene ne ""} {
    set option [list -corner $scene]
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$option $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty {*}$option $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$option $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty {*}$option $dir/$macro.lib
  }
}

# One level with SS and FF in one session, as the flow times it, each corner with the same SPEF.
# At the top the partition is its timing view of each corner, as the top's flow and sign-off
# read it. The memories' single view is read once for each corner (STA-1140).
proc read_level_corners {level netlist spef accum_lib_dir} {
  suppress_msg 1140
  define_corners SS FF
  foreach corner {SS FF} {
    read_kit_libraries $corner $corner
    if {$level eq "pmon"} {
      read_liberty -corner $corner $accum_lib_dir/pmon_accum_$corner.lib
    }
  }
  read_verilog $netlist
  link_design $level
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# the top linked flat with every partition copy, each level with its own SPEF
proc read_flat_design {netlist accum_netlist spef accum_spef} {
  read_verilog $netlist
  if {$accum_netlist ne ""} {
    read_verilog $accum_netlist
  }
  link_design pmon
  read_spef $spef
  foreach copy [get_cells -filter "ref_name == pmon_accum" *] {
    read_spef -path [get_full_name $copy] $accum_spef
  }
}

# a copy of the constraints without set_driving_cell, because write_timing_model counts a
# driving cell on the clock port into every arc
proc write_model_sdc {source_sdc model_sdc} {
  set source [open $source_sdc]
  set text [regsub -all {\\\n} [read $source] " "]
  close $source
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  set sink [open $model_sdc w]
  puts $sink [join $kept "\n"]
  close $sink
}
