source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $build_dir/3_place.odb
set_flow_layers

# the functional mode first, as sign-off reads it, then the shift mode's names
set faults [check_sdc_names constraints/pmon_accum.func.sdc]
incr faults [check_constrained]
incr faults [check_sdc_names constraints/pmon_accum.shift.sdc]
incr faults [check_macros]
incr faults [check_supplies]

# chains 0 to 2 on the rising edge, chain 3 on the falling edge
incr faults [check_chains {H H H L}]

puts "check: $faults faults"
if {$faults} {
  exit 1
}
