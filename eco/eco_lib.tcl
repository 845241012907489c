# ECO helpers

# Read the start database's cells and nets into ::start_cells (name -> master, place, orientation)
# and ::start_pins (net name -> sorted pins), from a database of its own.
proc read_start {odb} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $odb
  set block [[$start_db getChip] getBlock]
  set ::start_cells {}
  foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::start_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::start_pins [$net getName] [net_pins $net]
    }
  }
  odb::dbDatabase_destroy $start_db
  puts "ECO: start database has [dict size $::start_cells] cells and [dict size $::start_pins] signal nets"
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc is_start_cell {inst} {
  return [dict exists $::start_cells [$inst getName]]
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_start_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Lock every start cell in place and keep every repair off it.
proc lock_start_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_start_cell $inst]} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "ECO: $count start cells LOCKED and dont_touch"
}

# Stop on any start cell that moved, changed master or orientation, or is gone. Cells named in
# allowed (removed cones, fill taken out under new cells) may be gone.
proc check_start_cells {allowed} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  dict for {name record} $::start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $allowed $name]} {
        puts "Error: start cell $name is gone"
        incr removed
      }
      continue
    }
    lassign $record master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
      if {$moved < 20} {
        puts "Error: start cell $name changed from $record to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      }
      incr moved
    }
  }
  if {$moved || $removed} {
    fail "$moved start cells moved or changed and $removed are gone"
  }
  puts "ECO: no start cell moved, changed or went missing"
}

# Nets whose pins differ from the start, or that reach a cell that is not a start cell.
proc changed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Runs of fill cells by row: row y -> sorted list of {x_min x_max cells}.
proc fill_runs {} {
  set by_row {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y cells} $by_row {
    set row_runs {}
    set current {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {[llength $current] && [lindex $current 1] == $x_min} {
        lset current 1 $x_max
        lset current 2 [concat [lindex $current 2] [list $inst]]
      } else {
        if {[llength $current]} {
          lappend row_runs $current
        }
        set current [list $x_min $x_max [list $inst]]
      }
    }
    if {[llength $current]} {
      lappend row_runs $current
    }
    dict set runs $y $row_runs
  }
  return $runs
}

# Put a new cell into the nearest run of fill cells wide enough for it, taking out the fill cells
# that it covers. Start cells never move, so new cells go only where fill stood. Returns the names
# of the fill cells taken out.
proc place_in_fill {inst target_x target_y} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  dict for {y row_runs} $::fill_runs {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > 40 * $row_height || $dy >= $best_cost} {
      continue
    }
    foreach run $row_runs {
      lassign $run x_min x_max
      if {$x_max - $x_min < $width} {
        continue
      }
      # the site nearest the target within the run
      set x [expr {max($x_min, min($x_max - $width, $target_x - $width / 2))}]
      set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
      set cost [expr {abs($x - $target_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $x]
      }
    }
  }
  if {![llength $best]} {
    fail "no run of fill cells near [$inst getName] is wide enough for it"
  }
  lassign $best y x

  # take out the fill under the cell, and keep the rest of the run for later cells
  set removed {}
  set row_runs [dict get $::fill_runs $y]
  set kept {}
  foreach run $row_runs {
    lassign $run x_min x_max cells
    if {$x < $x_min || $x + $width > $x_max} {
      lappend kept $run
      continue
    }
    set left {}
    set right {}
    foreach cell $cells {
      set box [$cell getBBox]
      if {[$box xMax] <= $x} {
        lappend left $cell
      } elseif {[$box xMin] >= $x + $width} {
        lappend right $cell
      } else {
        lappend removed [$cell getName]
        $cell setDoNotTouch 0
        odb::dbInst_destroy $cell
      }
    }
    if {[llength $left]} {
      lappend kept [list $x_min [[[lindex $left end] getBBox] xMax] $left]
    }
    if {[llength $right]} {
      lappend kept [list [[[lindex $right 0] getBBox] xMin] $x_max $right]
    }
  }
  dict set ::fill_runs $y $kept

  # take the row's orientation
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

# The mean place of the pins that a cell connects to, over the other cells on its nets.
proc connected_centre {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![is_start_cell $cell]} {
        continue
      }
      lassign [$cell getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
