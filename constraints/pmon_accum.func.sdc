# ASAP7 Liberty units: ps and fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has only a typical view, so it gets 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# mode: scan shift off, so the flops take D and the clock gates their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the partition pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The clock at the pin as the top's trunk brings it: a BUFx8 of the super-low
# threshold voltage gives the trunk's transition at SS (27 ps rising, 25 ps
# falling), and the falling edge comes 4 ps after the rising one.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
set_clock_latency -source -fall 4.0 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# symbols, control and reset from the top's hop registers into the L0
# registers; the top and the partition split the cycle evenly
set hop_inputs [get_ports {rst_n sym_valid sym_point[*] sym_err_i[*] sym_err_q[*] ctl_close ctl_inject_valid ctl_inject_lane[*] ctl_inject_point[*]}]
set_input_delay {*}$outside -max 500 $hop_inputs
set_input_delay {*}$outside -min 50 $hop_inputs

# test_mode is static and has no load in the partition; it gets the hop
# budget so that no input is left without a delay
set_input_delay {*}$outside -max 500 [get_ports test_mode]
set_input_delay {*}$outside -min 50 [get_ports test_mode]

# drain registers to the top's return registers
set drain_outputs [get_ports {drain_valid drain_point[*] drain_count[*] drain_sum_i[*] drain_sum_q[*] drain_sum_sq[*] drain_error drain_dropped[*] drain_done}]
set_output_delay {*}$outside -max 500 $drain_outputs
set_output_delay {*}$outside -min 50 $drain_outputs

# scan chains 0 to 2 run on the rising edge of clk, chain 3 on the falling edge
set rising_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set rising_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside -max 500 $rising_scan_in
set_input_delay {*}$outside -min 50 $rising_scan_in
set_output_delay {*}$outside -max 500 $rising_scan_out
set_output_delay {*}$outside -min 50 $rising_scan_out
set_input_delay {*}$outside -clock_fall -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}$outside -clock_fall -min 50 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -clock_fall -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$outside -clock_fall -min 50 [get_ports {scan_out[3]}]
