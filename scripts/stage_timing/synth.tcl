yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source $::env(ROOT)/flow/common/platform.tcl

# LIBRARIES
set libs [corner_libs SS LVT]
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
foreach lib $libs { read_liberty -lib -overwrite $lib }

# READ
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# SYNTHESIS
# Same recipe as the block flow: Kogge-Stone carries, Booth for any leftover
# multiply operator, no kit adder cells, ABC mapping for delay.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire {t:$_*DFF*}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
set constr $out_dir/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
setundef -zero
abc -D $::env(ABC_DELAY) -constr $constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out_dir/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
