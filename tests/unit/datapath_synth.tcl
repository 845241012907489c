# Datapath synthesis check

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $::env(DATAPATH_OUT)
file mkdir $out
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set package $root/rtl/bpe_pkg.sv
if {[info exists ::env(BPE_PACKAGE)]} {
  set package $::env(BPE_PACKAGE)
}

# read the kit cells and the datapath
read_liberty -lib $liberty
set sources [list $package]
foreach name {
  bpe_clock_gate bpe_sine_table bpe_lane bpe_fourth_power bpe_subblock_sum
  bpe_window_sum bpe_angle bpe_trajectory bpe_phase_port bpe_phase_holder bpe_datapath
} {
  lappend sources $root/rtl/$name.sv
}
read_slang --ignore-assertions --top bpe_datapath {*}$sources
hierarchy -check -top bpe_datapath

# map to the slow-corner cells, with the kit's excluded cells left out
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Booth recoding saves about a sixth of the cells, most of them in the 8x8 products
set booth -booth
if {[info exists ::env(BPE_NO_BOOTH)]} {
  set booth {}
}
synth -flatten {*}$booth -top bpe_datapath
dfflibmap -liberty $liberty {*}$dont_use
abc -liberty $liberty {*}$dont_use -constr $out/abc.constr -D 7500
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge

# report and write the netlist
tee -o $out/stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr $out/bpe_datapath.v
