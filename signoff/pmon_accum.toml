include = "signoff/pmon_accum.limits.toml"
design = "designs/pmon_accum.json"

[files]
synth = "build/pmon_accum/synth/pmon_accum.v"
odb = "build/pmon_accum/final/pmon_accum.odb"
gds = "build/pmon_accum/final/pmon_accum.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmon_accum.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmon_accum.shift.sdc"]

# budgets against the top's hop and return registers; the inputs are driven by
# the top's registers, and the clock pin by its trunk of inverters of 8 to 13
[[timing.port]]
name = "rst_n"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sym_*"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.05, 0.5]
output_ns = [0.05, 0.5]
driver = "BUFx8_ASAP7_75t_SL"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after placement"

# the top's memories, which the bench of the whole design needs
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# The dropped count rises by the lane count, six, on every dropped cycle, so its lowest bit is
# always zero. The port keeps the full count width that the top adds up.
[[allow]]
what = "constant_output"
names = ["drain_dropped[0]", "drain_dropped[1]"]
reason = "the count steps by four lanes, so bits 0 and 1 are always zero; the top's sum keeps the full width"

[[allow]]
what = "constant_output"
names = ["drain_count[23]", "drain_sum_sq[42]"]
reason = "a lane's count word has 21 bits and its squared-error sum 40, so the sum of four lanes stays under 2^23 and 2^42 and the top bit is always zero; the drain widths are the package's, which serve up to six lanes"

# test_mode reaches the partition for a uniform test interface, but the partition has no reset
# synchronizer to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset is already synchronized by the top, so there is no synchronizer for test_mode to bypass"
