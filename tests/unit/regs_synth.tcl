# Register port, register file and BIST synthesis check

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $root/build/regs
file mkdir $out
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set sources {}
foreach name {bpe_pkg bpe_sync bpe_clock_gate bpe_report_queue bpe_regs bpe_csr_port bpe_bist} {
  lappend sources $root/rtl/$name.sv
}

# map options, with the kit's excluded cells left out
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# synthesize each unit on its own
foreach top {bpe_regs bpe_csr_port bpe_bist} {
  design -reset
  read_liberty -lib $liberty
  read_slang -D SYNTHESIS --top $top {*}$sources
  hierarchy -check -top $top
  synth -flatten -top $top
  dfflibmap -liberty $liberty {*}$dont_use
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $liberty {*}$dont_use \
    -constr $out/abc.constr -D 7500
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  setundef -zero
  opt_clean -purge
  check -assert
  tee -o $out/${top}_stat.txt stat -liberty $liberty
  write_verilog -noattr -noexpr $out/$top.v
}
