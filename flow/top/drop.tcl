source flow/top/corner.tcl

# static drop at the typical corner, against the top's share of 2.0% of the supply
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
read_corner_libraries TT
read_db $build_dir/3_place.odb
read_sdc constraints/pmon.func.sdc
set_parasitic_layers
set_power_activity -input -activity 0.1
set block [ord::get_db_block]

# the partitions and memories have no power in their views: the partition's own estimate from its
# abstract, and the specification's figures for the memories
set source [open $::env(ABSTRACT_DIR)/pmon_accum.power_mw]
set partition_mw [string trim [read $source]]
close $source
set memory_mw [dict create fakeram7_128x64 2.0 fakeram7_256x32 1.5 fakeram7_64x28 0.8]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "pmon_accum"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  } elseif {[dict exists $memory_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $master] * 1e-3}]
  }
}

# fed over the M9 straps, which are the level's supply pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $report_dir/drop.$net.csv -error_file $report_dir/drop.$net.errors
}
