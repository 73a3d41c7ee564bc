source flow/common/setup.tcl

# the partitions enter the top as their abstract: a LEF and one timing view per corner
set abstract_dir $::env(ABSTRACT_DIR)
foreach corner {slow fast} kit_corner {SS FF} {
  read_liberty -corner $corner $abstract_dir/pmon_accum_$kit_corner.lib
}

# the top routes signals up to M7; M8 and M9 carry power only
proc set_top_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # Clock nets are estimated with M5's resistance and capacitance, which the tree uses, not the
  # kit's average. The values are the kit's own for M5: set_wire_rc -layer reads the LEF, which
  # has none, and gives zero.
  set_wire_rc -clock -resistance 1.93005e-02 -capacitance 1.71593e-01
}

proc open_top_stage {name} {
  open_stage $name
  set_top_layers
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
