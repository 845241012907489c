# Utilization of cells and macros over the core

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 56.0}]

if {![file exists $odb]} {
  puts "check_utilization: FAIL, no database $odb"
  exit 1
}
puts "check_utilization: $odb"
read_db $odb
set block [ord::get_db_block]

# Sum the areas by kind. Filler and decap cells (class CORE SPACER) fill what is left over, so they are
# counted apart and not as used area.
set cell_area 0.0
set macro_area 0.0
set filler_area 0.0
set cells 0
set macros 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set filler_area [expr {$filler_area + $area}]
    incr fillers
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

puts [format "  standard cells  %6d  %12.1f um2" $cells $cell_area]
puts [format "  macros          %6d  %12.1f um2" $macros $macro_area]
puts [format "  fill and decap  %6d  %12.1f um2 (not counted)" $fillers $filler_area]
puts [format "  core                    %12.1f um2 (%.2f by %.2f um)" $core_area [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
if {$core_area <= 0 || $cells == 0} {
  puts "check_utilization: FAIL, the database has no core area or no standard cells"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization > $limit} {
  puts [format "check_utilization: FAIL, %.2f%% of the core, limit %.1f%%" $utilization $limit]
  exit 1
}
puts [format "check_utilization: PASS, %.2f%% of the core, limit %.1f%%" $utilization $limit]
