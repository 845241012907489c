# Placement, scan and clock of the ECO's new cells

set ::clock_tree_built 1
source flow/load.tcl
source eco/eco_lib.tcl
set to $::env(ECO_TO)
read_start $::env(ECO_START)
load_design $::env(ECO_FROM).odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# lock the start cells
lock_start_cells
set new [new_cells]
set removed_cone {}
dict for {name record} $::start_cells {
  if {[$block findInst $name] eq "NULL"} {
    dict set removed_cone $name 1
  }
}
puts "ECO: [llength $new] new cells, [dict size $removed_cone] start cells swept"

# Place each new cell where fill stood, nearest the place the netlist patch gave it, flops first
# since they are the widest.
set ::fill_runs [fill_runs]
set fill_taken {}
set order [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new]
foreach inst $order {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set target [connected_centre $inst]
    if {![llength $target]} {
      fail "new cell [$inst getName] has no placed neighbour"
    }
  } else {
    set target [$inst getLocation]
  }
  lassign $target x y
  foreach name [place_in_fill $inst $x $y] {
    dict set fill_taken $name 1
  }
  lassign [$inst getLocation] px py
  puts [format "ECO: %-40s %-22s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
    [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
}
puts "ECO: [dict size $fill_taken] fill cells taken out under new cells"
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
check_start_cells [dict merge $removed_cone $fill_taken]

# Keep every start net within the fanout limit of 8. A new cell's input on a full net moves to the
# nearest net of the same buffer tree with room, since every net of a tree carries one signal.
proc sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
proc buffer_tree {net} {
  # up through buffers to the tree's root net, then down to every net below it
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $tree
}
# A net with no tree below it gets a buffer of its own for the new loads, placed where fill stood
# beside the net's driver. The start loads nearest the buffer follow it while the net is still full.
set fanout_buffers 0
proc fanout_buffer {net} {
  global fanout_buffers fill_taken
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_fanout_buffer_$fanout_buffers]
  set out [odb::dbNet_create $block eco_fanout_net_$fanout_buffers]
  incr fanout_buffers
  lassign [$driver getLocation] x y
  foreach name [place_in_fill $buffer $x $y] {
    dict set fill_taken $name 1
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_start_cell [$iterm getInst]] && [$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  lassign [$buffer getLocation] bx by
  while {[sinks $net] > 8 && [sinks $out] < 8} {
    set nearest ""
    set nearest_distance 1e18
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || $cell eq $buffer} {
        continue
      }
      lassign [$cell getLocation] cx cy
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    set cell [$nearest getInst]
    set cell_held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $nearest disconnect
    $nearest connect $out
    $cell setDoNotTouch $cell_held
  }
  $net setDoNotTouch $held
  if {[sinks $net] > 8} {
    fail "[$net getName] stays past the fanout limit after its buffer [$buffer getName]"
  }
  puts "ECO: [$buffer getName] takes [sinks $out] loads off [$net getName]"
  return $out
}
set moved_loads 0
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [sinks $net] <= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach other [buffer_tree $net] {
      if {$other eq $net || [$other isSpecial] || [sinks $other] >= 8} {
        continue
      }
      set driver [$other getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [fanout_buffer $net]
      set best_distance 0
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_loads
    puts [format "ECO: %s/%s moved from %s to %s of the same tree, %.1f um from its driver" [$inst getName] \
      [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && [sinks $net] > 8} {
    foreach iterm [$net getITerms] {
      if {![is_start_cell [$iterm getInst]]} {
        fail "[$net getName] has [sinks $net] sinks with new cells among them"
      }
    }
  }
}
puts "ECO: $moved_loads new inputs moved to keep the fanout limit, $fanout_buffers buffers added"
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# Trace each scan chain back from its scan-out buffer to its scan-in buffer.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set buffer [$block findInst "scan_out_buffer_$index"]
  set net [[$buffer findITerm A] getNet]
  set flops {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "chain $index breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "scan_in_buffer_$index"} {
      break
    }
    # pass through the hold buffers and delay cells on the scan path
    if {[$inst findITerm SCD] eq "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$inst findITerm SCD] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      fail "chain $index reaches [$inst getName], which is not a scan flop"
    }
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SCD] getNet]
  }
  return $flops
}

# The clock tree cells above a clock pin, from the leaf buffer up to the port.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

set chains {}
set index 0
while {[$block findInst "scan_out_buffer_$index"] ne "NULL"} {
  set flops [chain_flops $index]
  dict set chains $index [list [llength $flops] [lindex $flops end]]
  puts "ECO: chain $index has [llength $flops] flops"
  incr index
}

# the chains of clk and their frozen range of lengths
proc chain_clock {flop} {
  set path [clock_path [$flop findITerm CLK]]
  set top [[[lindex $path end] findITerm A] getNet]
  if {$top eq "NULL" || ![llength [$top getBTerms]]} {
    return ""
  }
  return [[lindex [$top getBTerms] 0] getName]
}
set clk_chains {}
dict for {index record} $chains {
  lassign $record length last
  if {[chain_clock $last] eq "clk"} {
    dict set clk_chains $index $length
  }
}
set lengths [dict values $clk_chains]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "ECO: [dict size $clk_chains] chains on clk, $shortest to $longest flops"

# Stitch each new flop just ahead of the scan-out buffer of the shortest clk chain, the nearest of
# equal length, so that no chain leaves the frozen range.
set scan_buffers {}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $new {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]]
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set best ""
  set best_key {}
  dict for {index length} $clk_chains {
    set buffer [$block findInst "scan_out_buffer_$index"]
    lassign [$buffer getLocation] bx by
    set key [list $length [expr {abs($bx - $fx) + abs($by - $fy)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $index
      set best_key $key
    }
  }
  if {[lindex $best_key 0] + 1 > $longest} {
    fail "every clk chain is at the longest frozen length $longest"
  }
  set buffer [$block findInst "scan_out_buffer_$best"]
  set tail [[$buffer findITerm A] getNet]
  set previous [[$tail getFirstOutput] getInst]
  if {[dict exists $scan_buffers $best]} {
    # the chain already ends on a new flop through its scan buffer: go between them
    set scan_buffer [dict get $scan_buffers $best]
    set tail [[$scan_buffer findITerm A] getNet]
    set previous [[$tail getFirstOutput] getInst]
  } else {
    # A buffer beside the new flop drives the long wire to the scan-out buffer, so that the
    # flop's functional output does not carry it (0.2 pF and 0.3 ns of setup on the watchdog).
    set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_scan_buffer_$best]
    lassign [$flop getLocation] x y
    foreach name [place_in_fill $scan_buffer $x $y] {
      dict set fill_taken $name 1
    }
    set scan_net [odb::dbNet_create $block eco_scan_net_$best]
    [$scan_buffer findITerm X] connect $scan_net
    # the start cell's pin moves to the new net; the cell itself stays where it is
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $scan_net
    $buffer setDoNotTouch 1
    dict set scan_buffers $best $scan_buffer
  }
  # A buffer beside the previous end of the chain drives a long wire to the new flop's scan input,
  # since that end's output also feeds its own logic and an antenna diode that no repair can move.
  set feed $tail
  if {[is_start_cell $previous]} {
    lassign [$previous getLocation] px py
    lassign [$flop getLocation] fx fy
    if {abs($px - $fx) + abs($py - $fy) > 100 * $dbu} {
      set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_scan_feed_buffer_$best]
      foreach name [place_in_fill $feed_buffer $px $py] {
        dict set fill_taken $name 1
      }
      set feed [odb::dbNet_create $block eco_scan_feed_net_$best]
      set held [$tail isDoNotTouch]
      $tail setDoNotTouch 0
      [$feed_buffer findITerm A] connect $tail
      $tail setDoNotTouch $held
      [$feed_buffer findITerm X] connect $feed
    }
  }
  [$flop findITerm SCD] connect $feed
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} {
    fail "new flop [$flop getName] has no Q net"
  }
  if {[[$scan_buffer findITerm A] getNet] ne "NULL"} {
    [$scan_buffer findITerm A] disconnect
  }
  [$scan_buffer findITerm A] connect $q
  dict set clk_chains $best [expr {[lindex $best_key 0] + 1}]
  puts [format "ECO: %s stitched into chain %d after %s, %d flops now, %.0f um from its scan-out buffer" \
    [$flop getName] $best [$previous getName] [dict get $clk_chains $best] [expr {[lindex $best_key 1] / double($dbu)}]]
}
dict for {index length} $clk_chains {
  set traced [llength [chain_flops $index]]
  if {$traced != $length} {
    fail "chain $index traces $traced flops, not $length"
  }
}
puts "ECO: clk chains now [tcl::mathfunc::min {*}[dict values $clk_chains]] to [tcl::mathfunc::max {*}[dict values $clk_chains]] flops"

# Hook each new flop to the nearest leaf buffer of the clock tree that clocks the start flops it
# talks to, with fewer than eight sinks, and keep it there only if the leaf's slew at the slow
# corner stays within 0.12 ns on placement estimates.
estimate_parasitics -placement
# The nearest start flop of the new flop's own unit (the same name up to its last dot), whose clock
# subtree the new flop joins.
proc flop_neighbour {flop} {
  set prefix [string range [$flop getName] 0 [string last . [$flop getName]]]
  set best ""
  set best_distance 1e18
  lassign [$flop getLocation] fx fy
  foreach cell [[ord::get_db_block] getInsts] {
    if {![is_start_cell $cell] || [$cell findITerm SCD] eq "NULL" || ![string equal -length [string length $prefix] $prefix [$cell getName]]} {
      continue
    }
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}
proc leaf_sinks {buffer} {
  return [llength [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]]
}
proc leaf_slew {buffer} {
  set worst 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
# The root of a flop's subtree: the clock gate above it, else the tree's buffer below the trunk.
proc subtree_root {path} {
  set root ""
  foreach inst $path {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[string match clock_trunk_buffer_* [$inst getName]]} {
      break
    }
    set root $inst
  }
  if {$root eq ""} {
    fail "no clock subtree root in [lmap inst $path {$inst getName}]"
  }
  return $root
}

# The leaf buffers of the clock tree: buffers on clock nets that drive flop clock pins. The clock
# delay buffers give chosen flops a later clock, so a new flop takes an ordinary leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_delay_* [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend leaves $inst
      break
    }
  }
}
set leaf_roots {}
foreach leaf $leaves {
  dict set leaf_roots $leaf [subtree_root [clock_path [$leaf findITerm X]]]
}
puts "ECO: [llength $leaves] leaf buffers"
foreach flop $new_flops {
  set neighbour [flop_neighbour $flop]
  if {$neighbour eq ""} {
    fail "new flop [$flop getName] talks to no start flop"
  }
  set root [subtree_root [clock_path [$neighbour findITerm CLK]]]
  puts "ECO: [$flop getName] joins the clock subtree of [$neighbour getName] under [$root getName]"
  lassign [$flop getLocation] fx fy
  set candidates {}
  foreach leaf $leaves {
    if {[leaf_sinks $leaf] >= 8 || [dict get $leaf_roots $leaf] ne $root} {
      continue
    }
    lassign [$leaf getLocation] x y
    lappend candidates [list [expr {abs($x - $fx) + abs($y - $fy)}] $leaf]
  }
  set hooked ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance leaf
    set net [[$leaf findITerm X] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$flop findITerm CLK] connect $net
    $net setDoNotTouch $held
    estimate_parasitics -placement
    set slew [leaf_slew $leaf]
    if {$slew <= 0.12} {
      set hooked $leaf
      puts [format "ECO: %s on leaf %s (%d sinks now), %.1f um away, leaf slew %.3f ns on estimates" \
        [$flop getName] [$leaf getName] [leaf_sinks $leaf] [expr {$distance / double($dbu)}] $slew]
      break
    }
    puts [format "ECO: leaf %s would reach %.3f ns of slew, passed over" [$leaf getName] $slew]
    $net setDoNotTouch 0
    [$flop findITerm CLK] disconnect
    $net setDoNotTouch $held
  }
  if {$hooked eq ""} {
    fail "no leaf buffer under [$root getName] has room for [$flop getName]"
  }
}

# every new flop is clocked and stitched, and every new cell placed
foreach inst $new {
  foreach pin {CLK SCD SCE RESET_B D} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      fail "new cell [$inst getName] has $pin on no net"
    }
  }
}
global_connect
check_supplies
save_design $to.odb
