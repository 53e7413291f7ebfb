yosys -import
source flow/txdsp/setup.tcl
file mkdir $report_dir

# LIBRARIES
foreach lib [concat $stdcell_libs $macro_libs] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --compat=vcs \
  --ignore-assertions --blackboxed-module txdsp_clock_gate]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach param $::env(RTL_PARAMS) {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# Unpacked arrays come in as memories. Map them to flops here, because the memory pass in synth
# widens some of them (four words of u_butterfly.digit_re become two of twice the width) and the
# flops would then carry other indices than the RTL's.
yosys proc
memory_collect
memory_map

# Reads past the last word of an array (u_regs.tap_q holds 12) are x, as in the RTL, and would
# otherwise be left undriven.
setundef -undriven -undef w:\$memory*

# Keep every flop apart. Synthesis would otherwise merge flops that it finds equal (the top bits
# of rd_gray and rd_bin, low bits of coef_x1 and coef_x5), and the RTL check then finds no
# partner for the merged-away register.
setattr -set keep 1 t:\$*dff*

# CLOCK GATES
techmap -map flow/txdsp/clock_gate_map.v
select -assert-none t:txdsp_clock_gate

# GENERIC SYNTHESIS
# State machines are not recoded, so that u_regs.state_q and acc_target_q keep the RTL's bits.
synth -top $design -flatten -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
delete t:\$scopeinfo

# REGISTER NAMES
# Flops take the names of the bits they drive, so that the equivalence check can pair them.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
set constraint_file $build_dir/synth.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $pass_buffer 0]"
puts $channel "set_load 3.898"
close $channel

set abc_libs {}
foreach lib $stdcell_libs {
  if {[string match *_[lindex $vt_flavors 0]_* [file tail $lib]]} {
    lappend abc_libs -liberty $lib
  }
}
abc -D $synth_period_ps {*}$abc_libs {*}$dont_use_args -constr $constraint_file
setundef -zero

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat $stdcell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/1_synth_stat.json stat -json {*}$stat_libs
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
