# Repair and routing of the ECO

set ::clock_tree_built 1
source flow/load.tcl
source eco/eco_lib.tcl
set to $::env(ECO_TO)
read_start $::env(ECO_START)
load_design $::env(ECO_FROM).odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

proc report_slack {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 2
  report_worst_slack -min -digits 3
  report_tns -min -digits 2
}

# Start the router's incremental mode. The changed nets' pins are taken off and put back, since the
# router marks a net for routing only when it sees a pin change.
global_route -start_incremental
set changed [changed_nets]
puts "ECO: [llength $changed] nets changed by the netlist patch, scan and clock"

# The router knows only the nets that it read at its start, so each net that the patch created is
# made again under a scratch name, given its pins, and named back.
set remade 0
foreach net $changed {
  set name [$net getName]
  if {[dict exists $::start_pins $name]} {
    continue
  }
  set copy [odb::dbNet_create $block eco_remade_net]
  $copy setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy
    $inst setDoNotTouch $held
  }
  if {[llength [$net getBTerms]]} {
    fail "new net $name reaches a port"
  }
  odb::dbNet_destroy $net
  $copy rename $name
  incr remade
}
set changed [changed_nets]
puts "ECO: $remade new nets made again for the router"
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  $net setDoNotTouch $net_held
}

# Placement estimates become the parasitics source for the repair, and the start database's
# extracted parasitics then replace them on every net that the patch left alone. The router's
# estimates are not used, since they need a full global route of the routed design.
estimate_parasitics -placement
set names [open $::env(BUILD)/${to}_changed_nets.txt w]
foreach net $changed {
  puts $names [$net getName]
}
close $names
foreach corner $::env(CORNERS) {
  set spef $::env(BUILD)/${to}_start_$corner.spef
  exec python3 scripts/eco_spef.py $::env(ECO_SPEF_DIR)/6_final_$corner.spef $::env(BUILD)/${to}_changed_nets.txt $spef
}

# Reading a SPEF drops the estimates of every net that it does not hold, so the changed nets are
# estimated again, one by one, after it, and the delays computed anew.
proc annotate {changed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/${::to}_start_$corner.spef
  }
  foreach net $changed {
    set name [$net getName]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
      set sta_net [get_nets -quiet [string map {\\ {}} $name]]
    }
    if {$sta_net eq ""} {
      fail "the timer has no net $name"
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
}
annotate $changed
report_slack "Slack before repair"
set setup_slack [sta::worst_slack -max]

# the compare paths of the patch, worst first
set patch_pins [get_pins -quiet -of_objects [get_cells -quiet eco_*]]
if {![llength $patch_pins]} {
  fail "the patch has no cells named eco_*"
}
report_checks -path_delay max -through $patch_pins -group_path_count 5 -format end -digits 3
report_checks -path_delay min -through $patch_pins -group_path_count 5 -format end -digits 3

# List the hold misses before any repair, with their setup slack. The paths are read out first,
# since a later timing query invalidates them.
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0.045 -group_path_count 1000 -endpoint_path_count 1] {
  lappend misses [get_property $path endpoint] [get_property $path slack]
}
set hold_misses {}
foreach {pin slack} $misses {
  lappend hold_misses $pin $slack [get_property $pin slack_max]
}
set misses $hold_misses
puts "ECO: [expr {[llength $misses] / 3}] hold endpoints under 0.045 ns"

# Repair only the changed nets and the new cells: every other net is dont_touch for the repair
# and free again after it, so that later stages can reach it. The clock tree stays as built.
set changed_names {}
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ![dict exists $changed_names [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] nets held out of the repair"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_use [get_lib_cells */sg13g2_buf_1]

# repair_design stops with RSZ-3006 on a net whose loads it cannot move to a buffer (a dont_touch
# start cell or diode). Such a net is kept as it is and repair starts again, until it completes.
set passed_over {}
while {[catch {tee -variable ::repair_log "repair_design -slew_margin 10 -cap_margin 10"} message]} {
  if {![info exists ::repair_log] || ![regexp {RSZ-3006[^\n]*for net (\S+)} $::repair_log -> name] || [llength $passed_over] >= 20} {
    fail "repair_design stopped: $message"
  }
  puts "ECO: repair_design passes over net $name, whose loads it cannot move"
  set_dont_touch [get_nets $name]
  lappend passed_over $name
}
puts "ECO: repair_design completed, [llength $passed_over] nets passed over: $passed_over"

# The resizer puts its own estimates on every net, so the extracted parasitics are read again before
# setup is judged. Setup is repaired only below 0.35 ns, 50 ps over the release's 0.30 ns.
annotate [changed_nets]
report_slack "Slack after repair_design"
set setup_slack [sta::worst_slack -max]
if {$setup_slack < 0.35} {
  repair_timing -setup -setup_margin 0.35 -repair_tns 100 -max_utilization 70
} else {
  puts "ECO: setup slack $setup_slack ns needs no repair"
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Mend each hold miss with a delay cell before its endpoint, wherever setup there has 1 ns to
# spare. The endpoint's cell is a start cell, so its pin moves to the delay cell's net while the
# cell stays where it is.
set mended 0
foreach {pin slack setup} $misses {
  if {$setup < 1.0} {
    puts "ECO: [get_full_name $pin] has too little setup slack for a delay cell"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    puts "ECO: [get_full_name $pin] is a port, left as it is"
    continue
  }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set cell [expr {$slack < 0.0 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
    -buffer_name eco_hold_cell -net_name eco_hold_net
  $inst setDoNotTouch $held
  puts [format "ECO: %s before %s, hold slack %.3f ns, setup slack %.3f ns" $cell [get_full_name $pin] $slack $setup]
  incr mended
}
puts "ECO: delay cells before $mended of [expr {[llength $misses] / 3}] hold endpoints"

# place the repair's cells where fill stands
set ::fill_runs [fill_runs]
set fill_taken {}
set added 0
set repair_cells [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
foreach inst $repair_cells {
  lassign [$inst getLocation] x y
  foreach name [place_in_fill $inst $x $y] {
    dict set fill_taken $name 1
  }
  incr added
}
puts "ECO: repair added $added cells, [dict size $fill_taken] more fill cells taken out"
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# route every net changed since the start
set changed [changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(BUILD)/${to}_congestion.rpt
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set drc_report $::env(BUILD)/${to}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair antenna violations on the rerouted nets with a diode beside each violated pin, placed where
# fill stood since every start cell stays locked, and route those nets again, up to three rounds.
proc violated_pins {report} {
  set file [open $report]
  set net ""
  set pin ""
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $pin ne "" && [lsearch -exact $pins [list $net $pin]] < 0} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return $pins
}
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(BUILD)/${to}_antennas.rpt
  set violations [check_antennas -report_file $report]
  puts "Antenna round $round: $violations nets violate"
  if {!$violations} {
    break
  }
  set pins [violated_pins $report]
  if {![llength $pins]} {
    fail "$report names no violated pin"
  }
  global_route -start_incremental
  set ::fill_runs [fill_runs]
  set repaired {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      fail "antenna report names $net_name and $pin_name, which the database lacks"
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_antenna_$diodes]
    incr diodes
    lassign [$inst getLocation] x y
    place_in_fill $diode $x $y
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    dict set repaired $net 1
    puts "ECO: diode [$diode getName] beside $pin_name on $net_name"
  }
  foreach net [dict keys $repaired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(BUILD)/${to}_congestion.rpt

  # Fill the gaps again from scratch. filler_placement does not see the fill that it placed in an
  # earlier call, and placed a second cell over each one.
  foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}
if {$violations} {
  fail "$violations rerouted nets still break the antenna rule after three rounds"
}

# Check every net of a wide rule: a port net must leave its port, and every such net must join all of
# its pins. The router has written clk back as a stub and left the trunk net clock_trunk_0 in two
# pieces after routing a routed database, and routing those nets again mended both. Up to three rounds.
proc spoiled_wide_nets {} {
  set def $::env(BUILD)/$::to.def
  write_def $def
  set lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set checks [list [list scripts/check_net_route.py $def $name $lef]]
    if {[llength [$net getBTerms]]} {
      lappend checks [list scripts/check_port_route.py $def $name]
    }
    foreach check $checks {
      if {[catch {exec $::env(PYTHON_EXE) {*}$check} message]} {
        puts $message
        lappend names $name
        break
      }
      puts [lindex [split $message "\n"] end]
    }
  }
  file delete $def
  return [lsort -unique $names]
}
for {set round 1} {1} {incr round} {
  set spoiled [spoiled_wide_nets]
  if {![llength $spoiled]} {
    puts "ECO: every net of a wide rule joins its pins and leaves its port"
    break
  }
  if {$round > 3} {
    fail "nets $spoiled are still spoiled after three rounds"
  }
  puts "ECO: round $round routes $spoiled again"
  foreach name $spoiled {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
}

# check that every net has a wire and no start cell moved
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets are unrouted: [lrange $unrouted 0 9]"
}
set gone {}
dict for {name record} $::start_cells {
  if {[$block findInst $name] eq "NULL"} {
    dict set gone $name 1
  }
}
check_start_cells $gone
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_supplies

# the changes, for the run record, the picture and the sign-off ceilings
set added {}
foreach inst [$block getInsts] {
  if {![is_start_cell $inst] && ![string match ECO_FILLER_* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set rerouted [lmap net [changed_nets] {$net getName}]
set file [open $::env(BUILD)/eco_changes.json w]
puts $file "{\"cells_added\": \[[join [lmap name $added {string cat \"[string map {\\ \\\\} $name]\"}] {, }]\],"
puts $file " \"nets_rerouted\": \[[join [lmap name $rerouted {string cat \"[string map {\\ \\\\} $name]\"}] {, }]\],"
puts $file " \"cells_removed\": \[[join [lmap name [dict keys $gone] {string cat \"[string map {\\ \\\\} $name]\"}] {, }]\]}"
close $file
puts "ECO: [llength $added] cells added, [dict size $gone] start cells removed, [llength $rerouted] nets rerouted"
save_design $to.odb

set file [open $drc_report]
set count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "Routing DRC violations: $count"
if {$count} {
  fail "the router left $count violations"
}
