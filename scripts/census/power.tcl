# Clock power of each flip-flop and its leaf, on a routed database

set odb $::env(CENSUS_ODB)
set spef $::env(CENSUS_SPEF)
set out $::env(CENSUS_POWER)
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "census_power: FAIL, $message"
  exit 1
}

foreach file [list $odb $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# load the typical corner with extracted parasitics
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set corner [sta::cmd_scene]

# Hold every data net still, so that a flip-flop's power is that of its clock pin with Q unchanged. The
# internal power of a clock pin depends on the flip-flop's state, so the reset pins are held released
# and the scan enables low, as in the workloads, and the other pins take an even duty.
set_power_activity -global -activity 0 -duty 0.5
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -pins [get_pins -hierarchical */RESET_B] -activity 0 -duty 1
set_power_activity -pins [get_pins -hierarchical */SCE] -activity 0 -duty 0

# a spare gate on a leaf net, for its own clock power
set block [ord::get_db_block]
set leaf ""
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    set leaf [$net getName]
    break
  }
}
if {$leaf eq ""} {
  fail "no leaf clock net"
}
[$block findNet $leaf] setDoNotTouch 0
make_instance census_gate sg13g2_slgcp_1
make_net census_gated
connect_pin $leaf census_gate/CLK
connect_pin census_gated census_gate/GCLK
set gate_power [lindex [sta::instance_power [get_cells census_gate] $corner] 3]
puts [format "census_power: an idle sg13g2_slgcp_1 on %s takes %.3f uW" $leaf [expr {$gate_power * 1e6}]]

# each flip-flop on a clock, with the leaf driver that clocks it
set rows {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set power [lindex [sta::instance_power [get_cells -quiet [$inst getName]] $corner] 3]
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [$master getName] [$net getName] $driver $sinks $power $x $y]
  incr flops
}

# each leaf driver's own power, its output net included
set drivers {}
foreach row $rows {
  set driver [lindex $row 3]
  if {$driver ne "" && ![dict exists $drivers $driver]} {
    dict set drivers $driver [lindex [sta::instance_power [get_cells $driver] $corner] 3]
  }
}
puts "census_power: $flops flip-flops on [dict size $drivers] leaf drivers"

# write the figures for the census table
set stream [open $out w]
puts $stream "{\"database\": \"$odb\", \"parasitics\": \"$spef\", \"gate_w\": $gate_power, \"drivers\": \{"
set first 1
dict for {driver power} $drivers {
  puts -nonewline $stream [expr {$first ? "" : ",\n"}]
  puts -nonewline $stream "\"$driver\": $power"
  set first 0
}
puts $stream "\},\n\"flops\": \["
set first 1
foreach row $rows {
  lassign $row name master net driver sinks power x y
  puts -nonewline $stream [expr {$first ? "" : ",\n"}]
  puts -nonewline $stream "\[\"[string map {\\ \\\\ \" \\\"} $name]\", \"$master\", \"$net\", \"$driver\", $sinks, $power, $x, $y\]"
  set first 0
}
puts $stream "\],\n\"macros\": \["
set first 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts -nonewline $stream [expr {$first ? "" : ",\n"}]
    puts -nonewline $stream "\[\"[$inst getName]\", [$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
    set first 0
  }
}
puts $stream "\]\}"
close $stream
puts "census_power: written to $out"
