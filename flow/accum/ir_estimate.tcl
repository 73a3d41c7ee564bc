source flow/common/setup.tcl

# Static IR drop estimate on the placed partition at the slow corner, fed
# at the M6 straps as sign-off feeds a partition at its supply pins. Power is
# vectorless: inputs toggle at 0.2, the reset and the test pins stay still,
# and each register file draws the plan's 1.5 mW.
open_stage 3_place
set_ideal_latency
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set_power_activity -input -activity 0.2
set_power_activity -input_ports [get_ports {rst_n scan_en test_mode}] -activity 0
report_power -corner slow

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0

set handle [open $report_dir/ir_estimate.rpt w]
foreach net {VDD VSS} {
  tee -variable psm_log [list analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $report_dir/ir_$net.csv]
  if {![regexp {Percentage drop\s*:\s*([\d.]+)} $psm_log -> drop]} {
    error "ir: no drop reported for $net"
  }
  puts $handle "ir_drop_pct_$net $drop"
}
close $handle
