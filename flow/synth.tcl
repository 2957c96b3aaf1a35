# ----------------------------------------------------------------------
# synth.tcl   Yosys synthesis to the slow-corner library
# ----------------------------------------------------------------------

yosys -import
source flow/paths.tcl
source flow/$::env(LEVEL)/config.tcl

set out_dir $::env(OUT_DIR)
set liberty [lindex [cell_liberty slow] 0]

# Kit views as black boxes
read_liberty -lib $liberty
foreach file [sram_liberty slow] { read_liberty -lib $file }

# Elaboration
set slang_args [list --top $top]
foreach module $synth_blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Hardened blocks are instantiated with their defaults, which their own
# views already hold, so the netlist names no parameter on them
foreach module $synth_blackboxes {
    foreach parameter $blackbox_parameters($module) { setparam -unset $parameter t:$module }
}

# Generic synthesis
synth -top $top -flatten
opt_clean -purge

# Registers keep their RTL names for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*

# Technology mapping
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $liberty {*}$dont_use_args
opt
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -D $synth_clock_ps -liberty $liberty {*}$dont_use_args \
    -constr $out_dir/abc.constr
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert

# Netlist and cell count
tee -q -o $out_dir/synth_stat.json stat -json -liberty $liberty
tee -o $out_dir/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
