yosys -import

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
source $flow_dir/common/platform.tcl

# LIBRARIES
# Mapping sees LVT only. SLVT is left to timing repair after placement.
set libs [corner_libs SS LVT]
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

foreach lib [concat $libs [macro_lib fakeram7_64x256]] { read_liberty -lib -overwrite $lib }

# READ
# Hardened blocks and SRAMs stay black boxes. The SRAM comes from its Liberty view
# and a hardened block from its RTL ports.
set kept [expr {[info exists ::env(KEPT_MODULES)] ? $::env(KEPT_MODULES) : {}}]
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module [concat $::env(BLACKBOXES) fakeram7_64x256 $kept] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# KEPT MODULES
# read_slang flattens as it elaborates, so a module that must stay whole (the
# top's record OR links, fenced to their columns) is black-boxed there and read
# on its own.
foreach module $kept {
  delete =$module
  read_slang --top $module -D SYNTHESIS [lsearch -inline -glob $::env(RTL_FILES) */$module.sv]
  setattr -mod -set keep_hierarchy 1 $module
}
setattr -unset init
hierarchy -check -top $design

# read_slang hands a black-boxed tile its generate variable as a parameter,
# which netlist readers reject. Tiles have no parameters.
foreach module $::env(BLACKBOXES) {
  setparam -unset copy t:$module
}

# COARSE SYNTHESIS
# Adders go to Kogge-Stone carry trees and multipliers to Booth arrays. The kit's
# full-adder map is left out, so ABC maps the adder cells itself.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge
select -assert-none {t:$mem_v2}

# REGISTER NAMES
# Name every flop after the register it holds, so the stage prefixes (stage1_,
# stage2_ ...) stay visible for equivalence and the stage-balance report.
yosys rename -wire {t:$_*DFF*}

# FLOPS
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# LOGIC MAPPING
# ABC runs the flow's own delay script. Yosys's default script for a delay
# target (-D, with upsize and dnsize against it) took 21 minutes on 17,000
# gates.
set constr $out_dir/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
setundef -zero
abc -script $flow_dir/synth.abc -constr $constr {*}$lib_args {*}$dont_use_args

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.partial
file rename -force $out_dir/1_synth.v.partial $out_dir/1_synth.v
