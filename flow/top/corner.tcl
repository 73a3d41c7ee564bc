set_thread_count $::env(TOP_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111

# kit cells and memories of one corner; the memories have one typical view, which stands in at
# every corner
proc read_corner_libraries {corner} {
  global platform
  set dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $dir/$macro.lib
  }
}

proc set_parasitic_layers {} {
  global platform
  source $platform/setRC.tcl

  # the kit gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
