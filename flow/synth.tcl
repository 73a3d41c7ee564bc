yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# slow-corner libraries; LVT comes first because it gives the flops and ties
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib [lindex $cell_libs 0]

set macro_libs {}
set macro_args {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_args -liberty $lib_dir/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the flow swaps every flop
# for its SDFH or SDFL twin after the floorplan
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
if {!$::env(ASYNC_FLOPS)} {
  lappend dont_use DFFASRHQN*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# cells, clock gates and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# rtl
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# constant and unused registers go first
yosys proc
opt_expr
opt_clean
for {set pass 0} {$pass < 3} {incr pass} {
  opt_dff
  opt_expr
  opt_clean
}

# every remaining register is kept as written, because flat synthesis would
# merge equal registers of different lanes and macros into one flop that
# serves them all from one place
setattr -set keep 1 {t:$*dff*}

# coarse and fine synthesis without ABC and without the full-adder map, so
# the adders keep their Kogge-Stone carry trees
synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire {t:$*DFF*}

# flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# gates, mapped for delay against the 1 ns clock
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set abc_script "+strash;&get,-n;&st;&dch;&nf;&put;"
append abc_script "&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;"
append abc_script "&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;"
append abc_script "buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -o $out_dir/check.rpt check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$liberty_args {*}$macro_args

# slang hands the black-box instances the partition's genvars as
# parameters, which no netlist reader takes; the partition has none
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

write_verilog -noexpr -noattr -nohex -nodec $out_dir/$design.v
