# Clock network power

proc fail {message} {
  puts "clock_power: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc milliwatts {watts} {
  format %.3f [expr {1e3 * $watts}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# Print rows of words as columns, the first left-aligned and the rest right-aligned.
proc print_table {title rows} {
  set widths {}
  foreach row $rows {
    for {set index 0} {$index < [llength $row]} {incr index} {
      set width [string length [lindex $row $index]]
      if {$index >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
    }
  }
  puts ""
  puts $title
  foreach row $rows {
    set line ""
    for {set index 0} {$index < [llength $row]} {incr index} {
      set width [lindex $widths $index]
      if {$index == 0} {
        append line [format "  %-*s" $width [lindex $row $index]]
      } else {
        append line [format "  %*s" $width [lindex $row $index]]
      }
    }
    puts $line
  }
}

proc write_csv {path rows} {
  set file [open $path w]
  foreach row $rows {
    set fields {}
    foreach field $row {
      if {[regexp {[",]} $field]} {
        set field "\"[string map {\" \"\"} $field]\""
      }
      lappend fields $field
    }
    puts $file [join $fields ,]
  }
  close $file
}

# Read the nets of one scope of a SAIF file as {seconds ticks {net {T1 TC} ...}}. Names lose their
# escapes, so that they compare with the database's.
proc read_saif_scope {path scope} {
  set file [open $path]
  set duration ""
  set unit ""
  set stack {}
  set depth 0
  set wanted [split $scope /]
  set nets [dict create]
  set found 0
  while {[gets $file line] >= 0} {
    if {$duration eq "" && [regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $line -> duration]} {
      continue
    }
    if {$unit eq "" && [regexp {\(TIMESCALE\s+([0-9.]+)\s*([munpf]?s)\s*\)} $line -> scale prefix]} {
      set unit [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $prefix]}]
      continue
    }
    if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack [list [plain $name] $depth]
    }
    if {$stack ne {} && [lmap entry $stack {lindex $entry 0}] eq $wanted} {
      set found 1
      if {[regexp {^\s*\((\S+)\s+\(T[01XZB]\s} $line -> net]} {
        if {![regexp {\(T1\s+(\d+)\)} $line -> high] || ![regexp {\(TC\s+(\d+)\)} $line -> toggles]} {
          close $file
          fail "$path has a net line without T1 or TC: [string trim $line]"
        }
        dict set nets [plain $net] [list $high $toggles]
      }
    }
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    while {$stack ne {} && $depth <= [lindex $stack end 1]} {
      set stack [lrange $stack 0 end-1]
    }
  }
  close $file
  if {$duration eq "" || $unit eq ""} {
    fail "$path has no DURATION or TIMESCALE"
  }
  if {!$found || [dict size $nets] == 0} {
    fail "$path has no nets in the scope $scope"
  }
  return [list [expr {$duration * $unit}] $duration $nets]
}

# inputs
set odb [setting ODB build/flow/6_final.odb]
set spef [setting SPEF build/signoff/parasitics/typ_1p20V_25C.spef]
set virus_saif [setting SAIF build/power/power_virus.saif]
set workload_saif [setting WORKLOAD_SAIF build/power/workload.saif]
set scope [setting SAIF_SCOPE bpe_activity_tb/bench/dut]
set sdc [setting SDC constraints/func.sdc]
set out [setting OUT build/clock_power]
if {![info exists ::env(PDK_ROOT)] || ![info exists ::env(FLOW_HOME)]} {
  fail "PDK_ROOT or FLOW_HOME is not set"
}
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set corner typ_1p20V_25C
set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
set inputs [list $odb $virus_saif $workload_saif $sdc $cell_lib]
if {$spef ne "placement"} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
file mkdir $out
set step [setting CLOCK_POWER_STEP split]
if {$step eq "split"} {
  puts "clock_power: database $odb"
  puts "clock_power: parasitics $spef"
  puts "clock_power: activity $virus_saif, enable duties also from $workload_saif"
}

# Read the database, then the typical Liberty of the cells and of every macro in it.
read_db $odb
read_liberty $cell_lib
set macros [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    set found ""
    foreach folder [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib $platform/lib] {
      if {[file isfile $folder/${name}_$corner.lib]} {
        set found $folder/${name}_$corner.lib
        break
      }
    }
    if {$found eq ""} {
      fail "no Liberty for the macro $name at $corner"
    }

    dict set macros $name 1
    if {$step eq "split"} {
      read_liberty $found
      continue
    }

    # Give the power session a copy whose clocked arcs are combinational. OpenSTA carries no
    # activity across a clock to output arc of a cell without a register model, so every net behind
    # an SRAM's outputs would keep none, simulated or not.
    set file [open $found]
    set text [read $file]
    close $file
    regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
    set copy $out/${name}_$corner.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
  }
}

proc read_parasitics {} {
  global spef platform
  if {$spef eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    return
  }

  # Take the divider from the SPEF, as sign-off writes a bar where names hold a slash.
  set file [open $spef]
  set header [read $file 4000]
  close $file
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    fail "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef $spef
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  if {[regexp {not found|not connected} $messages]} {
    puts [join [lrange [split $messages "\n"] 0 4] "\n"]
    fail "$spef does not fit the database: it names nets or pins that the database lacks or connects otherwise"
  }
}

proc annotate {} {
  global scope virus_saif
  sta::redirect_string_begin
  read_saif -scope $scope $virus_saif
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts $annotation
    fail "no pin took its activity from $virus_saif (report_activity_annotation gives no saif count)"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "clock_power: %d pins annotated from the SAIF (%.1f%%)" $annotated $share]
  if {$share < 90} {
    fail "under 90% of the pins took their activity from $virus_saif"
  }
}

proc power_report {} {
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set rows [dict create]
  foreach group {Clock Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> - - - watts]} {
      puts $report
      fail "report_power has no $group row"
    }
    dict set rows $group $watts
  }
  return $rows
}

# Sign-off's power session takes only the ports' loads and drivers from the SDC. OpenSTA runs a
# defined clock at its SDC rate from the clock port down to the first pin that the simulation
# reaches, and removing the clocks from a session crashes it on the port budgets, which refer to
# clock pins. So the power is found in a session of its own, which the split session starts.
if {$step eq "power"} {
  source $out/ports.sdc
  read_parasitics
  annotate
  set file [open $out/report_power.txt w]
  puts $file [dict get [power_report] Total]
  close $file
  set file [open $out/instances.tsv w]
  foreach inst [sta::network_leaf_instances] {
    puts $file [join [list [get_full_name $inst] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $file
  exit 0
}

# Read the constraints before the parasitics. A load set on a supply port after the timing graph
# exists crashes the timer, and 'set_load ... [get_ports *]' sets one.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
if {[regexp {STA-0366|STA-0367|STA-0368|not found} $messages]} {
  puts $messages
  fail "$sdc names objects that the database lacks"
}
read_parasitics
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
annotate

# Group the instances as sign-off does: a clock instance has an output that carries a clock.
set clock_instances [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set inst [$pin instance]
    dict set clock_instances [get_full_name $inst] $inst
  }
}
set flop_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macros [get_property [$pin instance] ref_name]]} {
    dict set flop_clock_pins [get_full_name $pin] 1
  }
}
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend roots [get_full_name $source]
  }
}
puts "clock_power: [dict size $clock_instances] clock instances below [join $roots {, }]"

# report_power with the SDC's clocks, as check-power runs it
set with_clocks [power_report]

# Trace the tree from each clock port, counting buffers and remembering the nearest clock gate.
set nets [dict create]
set queue {}
foreach root $roots {
  set bterm [[ord::get_db_block] findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the clock source $root is no connected port"
  }
  set net [sta::find_net [[$bterm getNet] getName]]
  dict set nets [get_full_name $net] [dict create object $net driver $root master port level 0 gate "" root $root]
  lappend queue [get_full_name $net]
}
set gates [dict create]
set instance_level [dict create]
set unknown_loads 0
while {$queue ne {}} {
  set queue [lassign $queue name]
  set record [dict get $nets $name]
  set level [dict get $record level]
  set gate [dict get $record gate]
  set counts [dict create buffer 0 gate 0 flop 0 sram 0 other 0]
  foreach pin [get_pins -of_objects [dict get $record object]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match sg13g2_slgcp_* $master] && $port eq "CLK"} {
      dict incr counts gate
      dict set gates $inst_name $inst
      set next_level $level
      set next_gate $inst_name
    } elseif {[dict exists $clock_instances $inst_name] && [regexp {^sg13g2_(buf|inv)_} $master]} {
      dict incr counts buffer
      set next_level [expr {$level + 1}]
      set next_gate $gate
    } elseif {[dict exists $clock_instances $inst_name]} {
      dict incr counts other
      set next_level $level
      set next_gate $gate
    } else {
      if {[dict exists $macros $master]} {
        dict incr counts sram
      } elseif {[dict exists $flop_clock_pins [get_full_name $pin]]} {
        dict incr counts flop
        dict set flop_clock_pins [get_full_name $pin] 0
      } else {
        dict incr counts other
        incr unknown_loads
      }
      continue
    }
    dict set instance_level $inst_name $next_level
    foreach output [get_pins -of_objects $inst -filter {direction == output}] {
      set net [$output net]
      if {$net eq "NULL" || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      dict set nets [get_full_name $net] [dict create object $net driver $inst_name master $master \
        level $next_level gate $next_gate root [dict get $record root]]
      lappend queue [get_full_name $net]
    }
  }
  dict set nets $name counts $counts
  dict set nets $name kind [expr {[dict get $counts flop] + [dict get $counts sram] + [dict get $counts gate] > 0 ? "leaf" : "upper"}]
}
set untraced {}
dict for {name inst} $clock_instances {
  if {![dict exists $instance_level $name]} {
    lappend untraced [plain $name]
  }
}
if {$unknown_loads} {
  puts "clock_power: $unknown_loads clock loads are neither a buffer, a clock gate, a flop clock pin nor an SRAM"
}

# Find the power in a session with the ports' constraints alone, as sign-off does.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
write_sdc -no_timestamp $out/mode.sdc
set file [open $out/mode.sdc]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set file [open $out/ports.sdc w]
foreach line $lines {
  if {[regexp {^set_(load|drive|driving_cell|input_transition) .*\[get_ports \{?([^\]\}]+)} $line -> - port]
      && [string trim $port] ni $supplies} {
    puts $file $line
  }
}
close $file
puts "clock_power: finding the power without the SDC's clocks (log in $out/power_session.log)"
foreach name {instances.tsv report_power.txt} {
  file delete $out/$name
}
set ::env(CLOCK_POWER_STEP) power
if {[catch {exec openroad -no_init -exit -threads [sta::thread_count] [file normalize [info script]] >& $out/power_session.log}]
    || ![file isfile $out/instances.tsv]} {
  fail "the power session stopped, see $out/power_session.log"
}
unset ::env(CLOCK_POWER_STEP)
set file [open $out/report_power.txt]
set report_total [string trim [read $file]]
close $file

set total 0.0
set instance_power [dict create]
set file [open $out/instances.tsv]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set instance_power [lindex $fields 0] [lrange $fields 1 end]
  set total [expr {$total + [lindex $fields 4]}]
}
close $file
set group [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
dict for {name inst} $clock_instances {
  if {![dict exists $instance_power $name]} {
    fail "the power session has no instance $name"
  }
  foreach key {internal switching leakage total} value [dict get $instance_power $name] {
    dict set group $key [expr {[dict get $group $key] + $value}]
  }
}
puts [format "clock_power: report_power with the SDC's clocks: total %s mW, Clock %s mW" \
  [milliwatts [dict get $with_clocks Total]] [milliwatts [dict get $with_clocks Clock]]]
puts [format "clock_power: without them, as sign-off: total %s mW (report_power %s mW), clock group %s mW" \
  [milliwatts $total] [milliwatts $report_total] [milliwatts [dict get $group total]]]

# Take each clock net's switching from its capacitance and its toggle rate in the SAIF.
set file [open $cell_lib]
set header [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> volts]} {
  fail "$cell_lib states no nom_voltage"
}
puts "clock_power: reading the nets of $scope in both SAIF files"
lassign [read_saif_scope $virus_saif $scope] virus_seconds virus_ticks virus_nets
lassign [read_saif_scope $workload_saif $scope] workload_seconds workload_ticks workload_nets
puts [format "clock_power: SAIF lengths %.1f us (power virus) and %.1f us (workload)" \
  [expr {1e6 * $virus_seconds}] [expr {1e6 * $workload_seconds}]]

proc toggles {saif_nets name path} {
  set key [plain $name]
  if {![dict exists $saif_nets $key]} {
    fail "$path has no net $key"
  }
  return [dict get $saif_nets $key]
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Sum centreline lengths by layer. A junction repeats its point, and a via keeps the point while the
# layer changes, so every step between two points lies on the layer that the decoder reports.
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set last $point
    }
  }
  return $lengths
}

set parts [dict create]
set part_names {"leaf switching" "upper switching" "buffer internal" "gate internal" "other cells" leakage}
foreach part $part_names {
  dict set parts $part [dict create total 0.0 masters {} levels {}]
}
proc add_part {part master level watts} {
  upvar parts parts
  dict set parts $part total [expr {[dict get $parts $part total] + $watts}]
  foreach key [list masters levels] item [list $master $level] {
    set previous 0.0
    if {[dict exists $parts $part $key $item]} {
      set previous [dict get $parts $part $key $item]
    }
    dict set parts $part $key $item [expr {$previous + $watts}]
  }
}

set summary [dict create]
foreach kind {leaf upper} {
  dict set summary $kind [dict create nets 0 pin_cap 0.0 wire_cap 0.0 sta_switching 0.0 wire {}]
}
dict for {name record} $nets {
  set net [dict get $record object]
  set kind [dict get $record kind]
  set master [dict get $record master]
  set level [dict get $record level]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    fail "the database has no net $name"
  }
  dict for {layer length} [wire_by_layer $db_net] {
    dict set summary $kind wire $layer [expr {[dict exists $summary $kind wire $layer] ? [dict get $summary $kind wire $layer] + $length : $length}]
  }
  # Port nets have no driving instance, so their power is in no group.
  if {$master eq "port"} {
    continue
  }
  set driver [dict get $record driver]
  lassign [toggles $virus_nets $name $virus_saif] high count
  set capacitance [sta::Net_capacitance $net $scene max]
  set watts [expr {0.5 * $capacitance * $volts * $volts * $count / $virus_seconds}]
  add_part "$kind switching" $master $level $watts
  dict set summary $kind nets [expr {[dict get $summary $kind nets] + 1}]
  dict set summary $kind pin_cap [expr {[dict get $summary $kind pin_cap] + [sta::Net_pin_capacitance $net $scene max]}]
  dict set summary $kind wire_cap [expr {[dict get $summary $kind wire_cap] + [sta::Net_wire_capacitance $net $scene max]}]
  dict set summary $kind sta_switching [expr {[dict get $summary $kind sta_switching] + [lindex [dict get $instance_power $driver] 1]}]
}

# Split the instances' internal and leakage power, and keep the switching of any untraced instance.
# A clock cell whose output drives nothing is a dummy load, which the tree builder adds for balance.
set masters [dict create]
set level_cells [dict create]
dict for {name inst} $clock_instances {
  lassign [dict get $instance_power $name] internal switching leakage
  set master [get_property $inst ref_name]
  set level [expr {[dict exists $instance_level $name] ? [dict get $instance_level $name] : "untraced"}]
  set role cells
  if {[llength [lmap pin [get_pins -of_objects $inst -filter {direction == output}] {
        expr {[$pin net] eq "NULL" ? [continue] : 1}}]] == 0} {
    set role dummies
  }
  foreach table {masters level_cells} key [list $master $level] {
    foreach count {cells dummies} {
      if {![dict exists [set $table] $key $count]} {
        dict set $table $key $count 0
      }
    }
    dict set $table $key $role [expr {[dict get [set $table] $key $role] + 1}]
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set part "buffer internal"
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set part "gate internal"
  } else {
    set part "other cells"
  }
  add_part $part $master $level $internal
  add_part leakage $master $level $leakage
  if {$level eq "untraced"} {
    add_part "other cells" $master $level $switching
  }
}
if {$untraced ne {}} {
  puts "clock_power: [llength $untraced] clock instances lie on no traced net, such as [lrange $untraced 0 2]"
}

set sum 0.0
foreach part $part_names {
  set sum [expr {$sum + [dict get $parts $part total]}]
}
set group_total [dict get $group total]
if {$group_total <= 0} {
  fail "the clock group has no power"
}
set error [expr {100.0 * ($sum - $group_total) / $group_total}]

# report the split
set rows [list [list part mW "% of group"]]
set csv [list [list section item count value unit]]
lappend rows [list "total (all instances)" [milliwatts $total] ""]
lappend rows [list "clock group" [milliwatts $group_total] 100.0]
lappend csv [list total all "" [milliwatts $total] mW] [list group clock [dict size $clock_instances] [milliwatts $group_total] mW]
lappend csv [list sdc_clocks total "" [milliwatts [dict get $with_clocks Total]] mW] [list sdc_clocks clock "" [milliwatts [dict get $with_clocks Clock]] mW]
foreach part $part_names {
  set watts [dict get $parts $part total]
  if {$watts == 0 && $part eq "other cells"} {
    continue
  }
  lappend rows [list "  $part" [milliwatts $watts] [format %.1f [expr {100.0 * $watts / $group_total}]]]
  lappend csv [list part $part "" [milliwatts $watts] mW]
}
lappend rows [list "  sum of parts" [milliwatts $sum] [format "%+.2f%% off" $error]]
print_table "Clock group, power virus, $corner" $rows

set shown {}
foreach part $part_names {
  if {[dict get $parts $part total] != 0} {
    lappend shown $part
  }
}
foreach {table key_name title} [list masters master "By master (mW; a net's switching goes to its driver's master)" \
    level_cells level "By level (clock buffers from the clock port to the cell; a clock gate keeps its input's level)"] {
  set rows [list [list $key_name cells "dummy loads" {*}$shown]]
  set parts_key [expr {$table eq "masters" ? "masters" : "levels"}]
  set keys [dict keys [set $table]]
  foreach part $shown {
    lappend keys {*}[dict keys [dict get $parts $part $parts_key]]
  }
  foreach key [lsort -unique -dictionary $keys] {
    set cells 0
    set dummies 0
    if {[dict exists [set $table] $key]} {
      set cells [dict get [set $table] $key cells]
      set dummies [dict get [set $table] $key dummies]
    }
    set row [list $key $cells $dummies]
    foreach part $shown {
      set watts [expr {[dict exists $parts $part $parts_key $key] ? [dict get $parts $part $parts_key $key] : 0.0}]
      lappend row [milliwatts $watts]
      lappend csv [list "$key_name:$part" $key [expr {$cells + $dummies}] [milliwatts $watts] mW]
    }
    lappend rows $row
  }
  print_table $title $rows
}

set rows [list [list nets count "pin cap pF" "wire cap pF" "switching mW" "timer's mW"]]
foreach kind {leaf upper} {
  set record [dict get $summary $kind]
  lappend rows [list $kind [dict get $record nets] [format %.3f [expr {1e12 * [dict get $record pin_cap]}]] \
    [format %.3f [expr {1e12 * [dict get $record wire_cap]}]] [milliwatts [dict get $parts "$kind switching" total]] \
    [milliwatts [dict get $record sta_switching]]]
}
print_table "Clock nets driven by clock cells" $rows

# wire length by layer
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set rows [list [list layer "leaf um" "upper um"]]
set wire_csv [list [list layer leaf_um upper_um]]
set wire_total [dict create leaf 0 upper 0]
foreach layer $layers {
  set row [list $layer]
  foreach kind {leaf upper} {
    set length [expr {[dict exists $summary $kind wire $layer] ? [dict get $summary $kind wire $layer] : 0}]
    dict incr wire_total $kind $length
    lappend row [format %.1f [expr {double($length) / $microns}]]
  }
  if {[lindex $row 1] != 0 || [lindex $row 2] != 0} {
    lappend rows $row
    lappend wire_csv $row
  }
}
lappend rows [list total [format %.1f [expr {double([dict get $wire_total leaf]) / $microns}]] \
  [format %.1f [expr {double([dict get $wire_total upper]) / $microns}]]]
print_table "Clock wire by layer (all clock nets, port nets included)" $rows
if {[dict get $wire_total leaf] + [dict get $wire_total upper] == 0} {
  puts "clock_power: the clock nets have no routed wire in this database"
}

# Count the sinks below each clock gate, its nearest, and its enable duty in both tests.
set sinks [dict create flop 0 sram 0 gated_flop 0 gated_sram 0]
set under [dict create]
dict for {name record} $nets {
  set gate [dict get $record gate]
  foreach kind {flop sram} {
    set count [dict get $record counts $kind]
    dict incr sinks $kind $count
    if {$gate ne ""} {
      dict incr sinks gated_$kind $count
      dict incr under "$gate $kind" $count
    }
  }
}
set all_flops [dict size $flop_clock_pins]
set rows [list [list gate flops "SRAM pins" "workload duty" "virus duty" "virus clock ratio"]]
set gate_csv [list [list gate master flops sram_pins workload_enable_duty virus_enable_duty virus_clock_ratio]]
foreach name [lsort [dict keys $gates]] {
  set inst [dict get $gates $name]
  array unset net_of
  foreach pin [get_pins -of_objects $inst] {
    set port_name [get_property $pin lib_pin_name]
    if {$port_name in {GATE CLK GCLK} && [$pin net] ne "NULL"} {
      set net_of($port_name) [get_full_name [$pin net]]
    }
  }
  if {[array size net_of] != 3} {
    fail "the clock gate [plain $name] has no net on GATE, CLK or GCLK"
  }
  set duties {}
  foreach saif_nets [list $workload_nets $virus_nets] ticks [list $workload_ticks $virus_ticks] path [list $workload_saif $virus_saif] {
    lassign [toggles $saif_nets $net_of(GATE) $path] high count
    lappend duties [format %.4f [expr {double($high) / $ticks}]]
  }
  set clock_count [lindex [toggles $virus_nets $net_of(CLK) $virus_saif] 1]
  set ratio [expr {$clock_count ? double([lindex [toggles $virus_nets $net_of(GCLK) $virus_saif] 1]) / $clock_count : 0.0}]
  set flops [expr {[dict exists $under "$name flop"] ? [dict get $under "$name flop"] : 0}]
  set srams [expr {[dict exists $under "$name sram"] ? [dict get $under "$name sram"] : 0}]
  lappend rows [list [plain $name] $flops $srams {*}$duties [format %.4f $ratio]]
  lappend gate_csv [list [plain $name] [get_property $inst ref_name] $flops $srams {*}$duties [format %.4f $ratio]]
}
print_table "Clock gates (duty: fraction of the time GATE is 1; ratio: GCLK toggles over CLK toggles)" $rows
set flop_share [expr {[dict get $sinks flop] ? 100.0 * [dict get $sinks gated_flop] / [dict get $sinks flop] : 0.0}]
set sram_share [expr {[dict get $sinks sram] ? 100.0 * [dict get $sinks gated_sram] / [dict get $sinks sram] : 0.0}]
puts [format "  flops behind a clock gate: %d of %d (%.1f%%); SRAM clock pins: %d of %d (%.1f%%)" \
  [dict get $sinks gated_flop] [dict get $sinks flop] $flop_share [dict get $sinks gated_sram] [dict get $sinks sram] $sram_share]
lappend csv [list share gated_flops [dict get $sinks flop] [format %.2f $flop_share] %]
lappend csv [list share gated_sram_pins [dict get $sinks sram] [format %.2f $sram_share] %]

write_csv $out/clock_power.csv $csv
write_csv $out/clock_wire.csv $wire_csv
write_csv $out/clock_gates.csv $gate_csv
puts ""
puts "clock_power: tables in $out/clock_power.csv, clock_wire.csv and clock_gates.csv"

# judge
set missed [dict keys [dict filter $flop_clock_pins value 1]]
if {$missed ne {}} {
  fail "the traced tree misses [llength $missed] of $all_flops flop clock pins, such as [plain [lindex $missed 0]]"
}
if {abs($error) > 1.0} {
  fail [format "the parts sum to %s mW, %.2f%% off the clock group's %s mW" [milliwatts $sum] $error [milliwatts $group_total]]
}
if {abs($total - $report_total) > 0.001 * $report_total} {
  fail "the instances sum to [milliwatts $total] mW, where report_power gives [milliwatts $report_total] mW"
}
puts [format "clock_power: PASS, the parts sum to the clock group within %.2f%%" [expr {abs($error)}]]
