# New flops and compare paths of the ECO

set ::clock_tree_built 1
source flow/load.tcl
load_design $::env(STAGE_NAME).odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD)/$::env(STAGE_NAME)_$corner.spef
}

# leaf buffer, sinks and clock arrival of each new flop at both corners
foreach pin [get_pins u_regs.app_timeout*/CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set sinks [llength [[$iterm getNet] getITerms]]
  # the late arrival is the slow corner's, the early one the fast corner's
  set arrivals [format "%.3f late, %.3f early" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "New flop %s: leaf %s (%d pins on its net), clock arrival %s ns" [get_full_name $pin] [$leaf getName] $sinks $arrivals]
}

# the worst setup and hold paths through the patch's cells, at each corner
set patch_pins [get_pins -of_objects [get_cells eco_*]]
foreach corner $::env(CORNERS) {
  foreach kind {max min} {
    puts "Patch paths, $kind, $corner corner"
    report_checks -path_delay $kind -corner $corner -through $patch_pins -group_path_count 5 -format end -digits 3
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
