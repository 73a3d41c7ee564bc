source flow/top/level.tcl

open_top_stage 2_1_floorplan
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# hardened partitions and memories, found by their masters
set partition_masters {}
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend memory_masters [$master getName]
  } else {
    lappend partition_masters [$master getName]
  }
}
set partition_masters [lsort -unique $partition_masters]
set memory_masters [lsort -unique $memory_masters]

# Cell rails on M1 and M2, M5 to M8 straps over the logic, and M9 straps over the whole die. M8 and
# M9 carry power only; the M9 straps are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# the default V6 and V8 arrays break the deck's cut spacing, so their cut pitch is widened
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, which reach below the core: M7 and M8 straps of their own over the whole outline join
# their M6 supply pins to the M9 straps
define_pdn_grid -name partition -macro -cells $partition_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

# memories: dense M5 and M6 straps over their M4 rails, joined to the M7 straps
define_pdn_grid -name memory -macro -cells $memory_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_pg_pins

# this offset keeps every M5 strap clear of the ends of the M4 rails (PDN-0110)
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.75
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
