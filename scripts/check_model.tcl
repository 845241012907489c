# Port slack, flat or through the timing model

set side $::env(SIDE)
set table $::env(TABLE)

# Write one line a port: name, direction, and the slack of the worst setup and hold path from an input
# or to an output in ns, or "none" where no such path is timed.
proc write_port_slacks {table ports clock_ports} {
  set file [open $table a]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set line [list port $name $direction]
    if {$name in $clock_ports} {
      puts $file [join [concat $line clock clock] " "]
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      lappend line [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $file [join $line " "]
  }
  close $file
}

if {$side eq "flat"} {
  # load the block as the views load it
  source scripts/views_load.tcl
  puts "check_model: flat, $::env(ODB) with [file tail $::env(SPEF)] at the $corner corner"
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)

  # Record each clock's mean register arrival, and the reference pin that the port delays count from
  # with its early and late arrival.
  set file [open $table w]
  foreach clock {clk csr_clk} {
    set mean [mean_clock_arrival $clock]
    set references [array names ::clock_arrival::chosen $clock,*]
    if {[llength $references] != 1} {
      puts "check_model: FAIL, the constraints give [llength $references] reference pins for $clock, not one"
      exit 1
    }
    set pin $::clock_arrival::chosen([lindex $references 0])
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file [list clock $clock $mean $early $late [get_full_name $pin]]
    puts [format "check_model: %s mean arrival %.4f ns, reference %s early %.4f late %.4f" \
      $clock $mean [get_full_name $pin] $early $late]
  }
  close $file

  # supply ports aside
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [get_ports [$bterm getName]]
    }
  }
} else {
  set corner $::env(CORNER)
  puts "check_model: model [file tail $::env(MODEL)] in [file tail $::env(WRAPPER)] at the $corner corner"
  read_liberty [lindex $::env([string toupper $corner]_LIB_FILES) 0]
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design bpe_wrapper
  read_sdc $::env(SDC_IN)

  close [open $table w]

  # Every wrapper port must meet a pin of the model.
  set ports [get_ports *]
  foreach port $ports {
    if {[llength [get_pins -quiet u_bpe/[get_full_name $port]]] != 1} {
      puts "check_model: FAIL, the model has no pin [get_full_name $port]"
      exit 1
    }
  }
}

# Mark the clock ports, whose paths are the clock tree's.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
write_port_slacks $table $ports $clock_ports
puts "check_model: $side, [llength $ports] ports, $table"
