# Datapath timing check

set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $::env(DATAPATH_OUT)
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty $liberty
read_verilog $out/bpe_datapath.v
link_design bpe_datapath

# ideal core clock with the setup uncertainty and a 5% late derate
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_timing_derate -late 1.05
set_load 0.015 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# register to register only
set flops [all_registers -edge_triggered]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 10 -format end > $out/worst_endpoints.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $out/worst_paths.txt
report_tns > $out/tns.txt
report_wns >> $out/tns.txt

# bank words and commands come from registers in other units
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk rst_n scan_en} [get_name $port]] < 0} {
    lappend inputs $port
  }
}
set_input_delay 1.0 -clock clk $inputs
set_output_delay 0.0 -clock clk [all_outputs]
report_checks -from $inputs -to [all_registers -data_pins] -path_delay max \
  -group_path_count 3 -digits 3 > $out/worst_input_paths.txt
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -digits 3 \
  > $out/worst_output_paths.txt
puts "register count [llength $flops]"
exit
