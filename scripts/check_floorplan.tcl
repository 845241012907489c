# Floorplan and scan targets

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/3_place.odb"}]
puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]
set failures 0

proc result {name ok message} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $message]
  if {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1e3}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set halo 10.0

# collect cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
    incr plain_flops
  } elseif {[regexp {^sg13g2_sdfrbp} [$master getName]]} {
    incr scan_flops
  }
}

# Utilization of cells and macros over the core: at most 56%, and at least 48%, since the clock tree,
# hold cells and repair still add about 7 points after global placement.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= 56.0 && $utilization >= 48.0}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# outline: 3:2 die, core wide enough for four banks and three 30 um gaps
set ratio [expr {double([$die dx]) / [$die dy]}]
set core_width [um [$core dx]]
result outline [expr {abs($ratio - 1.5) < 0.001}] [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
result core_width [expr {$core_width >= 1757.0}] [format "%.2f um (at least 1757)" $core_width]

# macro rows and orientations
set core_bottom [$core yMin]
set core_top [$core yMax]
set bad {}
set south_row {}
set middle {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    set phase $inst
    continue
  }
  regexp -nocase {bank_\d_([sf])([01])} $name -> kind half
  if {[$box yMax] == $core_top} {
    set expected R0
    set band_half 0
  } elseif {[$box yMin] == $core_bottom} {
    set expected MX
    set band_half 1
    lappend south_row [list [$box xMin] [$box xMax]]
  } else {
    set expected [expr {$half == 0 ? "MX" : "R0"}]
    set band_half $half
    lappend middle $box
  }
  if {$orient ne $expected || $half != $band_half} {
    lappend bad "$name $orient"
  }
}
result orientation [expr {[llength $bad] == 0 && [llength $middle] == 4}] \
  "north row R0, south row MX, middle row S0 and F0 MX and S1 and F1 R0; each band holds its half [join $bad {, }]"

# window-phase SRAM in the south band, below the centre gap, pins facing north
set phase_box [$phase getBBox]
set centre [expr {([$phase_box xMin] + [$phase_box xMax]) / 2}]
set middle_bottom [lindex [lsort -integer [lmap box $middle {$box yMin}]] 0]
result phase_sram [expr {[$phase getOrient] eq "MX" && abs($centre - ([$core xMin] + [$core xMax]) / 2) < 5000 &&
  [$phase_box yMax] < $middle_bottom && [$phase_box yMin] > $core_bottom}] \
  "[$phase getOrient] at [um [$phase_box xMin]] [um [$phase_box yMin]], below the centre gap"

# Keep-outs: no row and no cell within the halo of a macro, and soft blockages over the middle gaps.
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($halo * 1e3) + 1}]
  set y1 [expr {[$box yMin] - round($halo * 1e3) + 1}]
  set x2 [expr {[$box xMax] + round($halo * 1e3) - 1}]
  set y2 [expr {[$box yMax] + round($halo * 1e3) - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      incr intruders
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result keepouts [expr {$intruders == 0 && $soft >= 3}] "$intruders rows within $halo um of a macro, $soft soft blockages over the middle gaps"

# pins by interface
set sides {
  west {clk rst_n s_axis_sym_*}
  east {m_axis_llr_* s_axis_app_*}
  south {csr_* test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set south_gaps {}
set south_row [lsort -integer -index 0 $south_row]
for {set gap 0} {$gap < [llength $south_row] - 1} {incr gap} {
  lappend south_gaps [list [lindex $south_row $gap 1] [lindex $south_row [expr {$gap + 1}] 0]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "Metal3"}] }
        east { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "Metal3"}] }
        south {
          set ok [expr {[$box yMin] == [$die yMin] && $layer in {Metal2 Metal3}}]
          set in_gap 0
          foreach gap $south_gaps {
            if {[$box xMin] > [lindex $gap 0] && [$box xMax] < [lindex $gap 1]} {
              set in_gap 1
            }
          }
          set ok [expr {$ok && $in_gap}]
        }
        default { set ok 0 }
      }
      if {!$ok} {
        lappend misplaced "$name ($layer)"
      }
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] "symbol input west, decoder streams east, register port and test south in the gaps [join [lrange $misplaced 0 9] {, }]"

# Routing layers: signals up to Metal5 in the flow settings, no signal pin above Metal3, and the grid on
# Metal1, Metal5 and TopMetal1 alone (Metal4 only in vias to the SRAM pins).
set config [read [open flow/config.mk]]
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> max_layer
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
result layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5" && [lsort $grid_layers] eq [lsort {Metal1 Metal5 TopMetal1}]}] \
  "signals $min_layer to $max_layer, grid on [join $grid_layers {, }]"

# six TopMetal1 pins per rail, three at each of the north and south edges, at W/6, W/2 and 5W/6
set width [$die dx]
foreach name {VDD VSS} {
  set places {}
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set column [expr {round(6.0 * $x / $width)}]
        set edge [expr {[$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" : "?"}]
        set near [expr {abs($x - $column * $width / 6.0) < 15000}]
        lappend places "$edge$column[expr {$near && [[$box getTechLayer] getName] eq "TopMetal1" ? "" : "!"}]"
      }
    }
  }
  result supply_$name [expr {[lsort $places] eq {N1 N3 N5 S1 S3 S5}}] "TopMetal1 pins [join [lsort $places] { }]"
}

# Scan: every flop is a scan flop. Nine chains are planned (eight on clk, one on csr_clk). Until they are
# stitched, the scan inputs of the flops are on no net.
set stitched 0
set unstitched 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL"} {
    if {[$iterm getNet] eq "NULL"} {
      incr unstitched
    } else {
      incr stitched
    }
  }
}
result scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"
if {$stitched == 0} {
  puts [format "%-12s NOTE  not stitched yet (%d scan inputs on no net)" chains $unstitched]
} else {
  set chains 0
  foreach index {0 1 2 3 4 5 6 7 8} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port ne "NULL" && [llength [[$port getNet] getITerms]] > 0} {
      incr chains
    }
  }
  result chains [expr {$chains == 9 && $unstitched == 0}] "$chains scan inputs drive a chain, $unstitched scan inputs on no net"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
