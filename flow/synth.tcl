yosys -import

set level $::env(LEVEL)
set out $::env(BUILD)/$level
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
file mkdir $out

# kit cells and memories
read_liberty -lib $slow_lib
foreach lib [glob $sram_dir/sky130_sram_*kbyte_1rw1r_32x*_TT_1p8V_25C.lib] {
  read_liberty -lib $lib
}

# rtl
set slang_args {--ignore-assertions}
if {$level eq "xc_core"} {
  lappend slang_args --blackboxed-module xc_slice
}
read_slang {*}$slang_args --top $level {*}$::env(RTL_FILES)
hierarchy -check -top $level

synth -flatten -top $level

# the partitions are hardened with their defaults, and their views take no parameters
if {$level eq "xc_core"} {
  tee -q -o $out/slice_cells.il dump t:xc_slice
  set channel [open $out/slice_cells.il]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    setparam -unset $parameter t:xc_slice
  }
  close $channel
}

# keep register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# no scan flops here, they replace the plain ones after the floorplan
set dont_use {}
foreach pattern {*__sdf* *__sedf* *__probe* *__lpflow* *__dlclkp* *__sdlclkp*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt

abc -liberty $slow_lib -D 12860 {*}$dont_use
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

tee -o $out/synth_check.txt check -assert
tee -o $out/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
