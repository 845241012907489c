# Clock skew at one corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD build/flow]
set odb [setting ODB $build/6_final.odb]
set corner [setting CORNER slow]
set mode [setting MODE func]
set limit [setting SKEW_LIMIT 0.6]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0

# Liberty names of each corner: the cells and the SRAMs, whose fast view is characterized at -55 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "check_skew: FAIL, unknown corner $corner (slow or fast)"
  exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner
set spef [setting SPEF [setting SIGNOFF_OUT build/signoff]/parasitics/$cell_corner.spef]

# read the database and the corner's views
if {![file exists $odb]} {
  puts "check_skew: FAIL, no database $odb"
  exit 1
}
puts "check_skew: $odb, $corner corner ($cell_corner), $mode mode"
read_db $odb
set block [ord::get_db_block]
set macros {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict set macro_names [$inst getName] 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  read_liberty $sram_libs/${master}_$sram_corner.lib
}

# Set the tree as built before the SDC is read, so that the port budgets count from the propagated arrivals.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Measure without the SDC's derates, which scale every latency alike and would count 5% of it as skew.
unset_timing_derate

# Take the extracted parasitics of the sign-off run where they exist, else estimate them from placement.
if {[file exists $spef]} {
  puts "check_skew: parasitics extracted by signoff, $spef"
  sta::redirect_string_begin
  read_spef $spef
  report_parasitic_annotation
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    puts "check_skew: FAIL, $spef names nets or pins that the database lacks"
    exit 1
  }
} else {
  puts "check_skew: parasitics estimated from placement (no $spef)"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Print a group's earliest and latest arrival and return the spread in ns, or -1 for an empty group.
proc spread {label arrivals} {
  if {[llength $arrivals] == 0} {
    puts [format "  %-9s no sinks" $label]
    return -1
  }
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  set skew [expr {$last - $first}]
  puts [format "  %-9s %5d sinks  earliest %.3f ns %s" $label [llength $arrivals] $first $first_pin]
  puts [format "  %-9s %5s        latest   %.3f ns %s" "" "" $last $last_pin]
  puts [format "  %-9s %5s        skew     %.3f ns" "" "" $skew]
  return $skew
}

# Return the pin's name and late rising arrival, or count it as unreached.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    lappend ::unreached [get_full_name $pin]
    return {}
  }
  return [list [list [get_full_name $pin] $time]]
}

# Collect the late arrival of the rising edge at every sink of each clock: each flop's clock pin, and
# the SRAMs' A_CLK and A_BIST_CLK. A pin with no arrival is a sink that the clock does not reach.
set unreached {}
set sram_pins {}
foreach inst $macros {
  foreach name {A_CLK A_BIST_CLK} {
    lappend sram_pins [get_pins [$inst getName]/$name]
  }
}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set inverted [all_registers -fall_clock $clock -edge_triggered]
  if {[llength $inverted]} {
    puts "check_skew: FAIL, [llength $inverted] registers take the falling edge of $name, which this check does not time"
    incr failures
  }
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    lappend flops {*}[arrival $pin]
  }
  set srams {}
  foreach pin $sram_pins {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] >= 0} {
      lappend srams {*}[arrival $pin]
    }
  }
  if {[llength $flops] + [llength $srams] == 0} {
    continue
  }

  puts "Clock $name"
  set flop_skew [spread flops $flops]
  set sram_skew [spread "SRAM pins" $srams]
  set skew [spread together [concat $flops $srams]]
  set ok [expr {$skew <= $limit}]
  puts [format "check_skew: %s %s skew %.3f ns, limit %.3f ns" $name [expr {$ok ? "PASS" : "FAIL"}] $skew $limit]
  if {!$ok} {
    incr failures
  }
}

# Report the clock gates apart from the sinks: the arrival at each gate's clock pin and the setup slack of
# its enable. Neither counts in the skew.
set gate_rows {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
  set name [get_full_name $cell]
  set time [get_property [get_pins $name/CLK] arrival_max_rise]
  set slack [get_property [get_pins $name/GATE] slack_max]
  lappend gate_rows [list $name $time $slack]
}
puts "Clock gates: [llength $gate_rows]"
set unchecked {}
foreach row [lsort -real -index 2 [lmap row $gate_rows {
    expr {[string is double -strict [lindex $row 2]] ? $row : [list [lindex $row 0] [lindex $row 1] 1e9]}}]] {
  lassign $row name time slack
  if {$slack == 1e9} {
    lappend unchecked $name
    continue
  }
  puts [format "  %-50s clock %s ns  enable slack %.3f ns" $name \
    [expr {[string is double -strict $time] ? [format %.3f $time] : "none"}] $slack]
}
if {[llength $unchecked]} {
  puts "  enables with no setup check in $mode mode: [join $unchecked {, }]"
}

# Every sink and every SRAM clock pin must have an arrival.
foreach pin $sram_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $macros] == 0 || [llength $unreached]} {
  puts "check_skew: FAIL, [llength $macros] SRAMs, [llength $unreached] sinks with no arrival: [join [lrange $unreached 0 9] {, }]"
  incr failures
}

if {$failures} {
  puts "check_skew: FAIL at the $corner corner, $failures failures"
  exit 1
}
puts "check_skew: PASS at the $corner corner"
