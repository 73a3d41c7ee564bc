# ASAP7 Liberty units: ps and fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical view, so they get 10% either way
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# register bridge: xreq, xack and xrdy each pass a two-flop synchronizer,
# and the fields they qualify are held while they are high, so every path
# between the two clocks is bounded to one clk period and not checked for hold
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets assert asynchronously at the synchronizers' clears and are
# released through them, so their paths are bounded and not checked for hold
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# symbol bus from the decision stage
set symbols [get_ports {sym_valid sym_point[*] sym_err_i[*] sym_err_q[*]}]
set_input_delay {*}$clk_outside -max 400 $symbols
set_input_delay {*}$clk_outside -min 0 $symbols

# rates
set rates [get_ports {rate_valid rate_x[*] rate_y[*]}]
set_output_delay {*}$clk_outside -max 550 $rates
set_output_delay {*}$clk_outside -min 0 $rates

# register port
set requests [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 4500 $requests
set_input_delay {*}$reg_outside -min 0 $requests
set answers [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 4500 $answers
set_output_delay {*}$reg_outside -min 0 $answers

# scan chains: the top's first 14 and each partition's first three on the
# rising edge of clk, the top's chain 14 and each partition's last on its
# falling edge, the top's chain 15 on reg_clk
set top_chains 16
set rising {}
set falling {}
for {set chain 0} {$chain < $top_chains - 2} {incr chain} {
  lappend rising "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend falling "scan_in\[[expr {$top_chains - 2}]\]" "scan_out\[[expr {$top_chains - 2}]\]"
for {set partition 0} {$partition < 4} {incr partition} {
  set first [expr {$top_chains + 4 * $partition}]
  foreach chain [list $first [expr {$first + 1}] [expr {$first + 2}]] {
    lappend rising "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend falling "scan_in\[[expr {$first + 3}]\]" "scan_out\[[expr {$first + 3}]\]"
}
set reg_chain [expr {$top_chains - 1}]
set_input_delay {*}$clk_outside -max 400 [get_ports $rising -filter "direction == input"]
set_input_delay {*}$clk_outside -min 0 [get_ports $rising -filter "direction == input"]
set_output_delay {*}$clk_outside -max 400 [get_ports $rising -filter "direction == output"]
set_output_delay {*}$clk_outside -min 0 [get_ports $rising -filter "direction == output"]
set_input_delay {*}$clk_outside -clock_fall -max 400 [get_ports $falling -filter "direction == input"]
set_input_delay {*}$clk_outside -clock_fall -min 0 [get_ports $falling -filter "direction == input"]
set_output_delay {*}$clk_outside -clock_fall -max 400 [get_ports $falling -filter "direction == output"]
set_output_delay {*}$clk_outside -clock_fall -min 0 [get_ports $falling -filter "direction == output"]
set_input_delay {*}$reg_outside -max 400 [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg_outside -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_outside -max 400 [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_outside -min 0 [get_ports "scan_out\[$reg_chain\]"]
