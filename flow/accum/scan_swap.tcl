source flow/common/setup.tcl
source scripts/scan.tcl

open_stage 2_4_pdn

# scan flops in place of plain ones; the clock gates already take scan_en
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped"

save_stage 2_5_scan_swap
