# Scan chain order on the built tree

# Stitch every chain again along the tree's leaves
# The chains were stitched by location before the tree existed, so over a third of their links joined flops under
# different clock gates. Those links see the skew between gate branches and the derate on the unshared part of both
# clock paths, and they took about half of the hold buffers.

set scan_block [ord::get_db_block]
set scan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock port and the nearest clock gate above a clock pin
proc scan_clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$gate eq "" ? "free" : $gate}]]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan order: clock of [[$iterm getInst] getName] passes through $cell [$inst getName]"
    }
  }
  error "scan order: clock of [[$iterm getInst] getName] reaches no port"
}

proc scan_center {inst} {
  global scan_dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
}

# Group the scan flops by clock, gate and leaf net; a synchronizer's second stage rides behind its first
set groups {}
foreach inst [$scan_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*_sync[./])stage2_q(.*)$} $name]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {^(.*_sync[./])stage1_q(.*)$} $name -> prefix suffix]} {
    set second [$scan_block findInst "${prefix}stage2_q$suffix"]
    if {$second eq "NULL"} {
      error "scan order: synchronizer stage $name has no second stage"
    }
    lappend unit $second
  }
  set clock_pin [$inst findITerm CLK]
  lassign [scan_clock_branch $clock_pin] clock gate
  set leaf [[$clock_pin getNet] getName]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  dict lappend groups $clock [list $gate $leaf {*}[scan_center $inst] $unit $arrival]
}

# Order units or leaves by nearest neighbour from a start point
# A step to another clock gate costs SCAN_GATE_DISTANCE more, so the path finishes a gate's leaves first. A step
# to a later clock costs SCAN_LATE_DISTANCE for each ps, so links run from later to earlier clocks, which is safe
# for hold. A path built backwards (direction -1) weighs the opposite step.
proc scan_nearest_path {nodes x y gate arrival direction} {
  global SCAN_GATE_DISTANCE SCAN_LATE_DISTANCE
  set path {}
  while {[llength $nodes]} {
    set best 0
    set best_cost 1e30
    set index 0
    foreach node $nodes {
      set cost [expr {abs([lindex $node 2] - $x) + abs([lindex $node 3] - $y)}]
      if {[lindex $node 0] ne $gate} {
        set cost [expr {$cost + $SCAN_GATE_DISTANCE}]
      }
      if {$arrival ne ""} {
        set cost [expr {$cost + $SCAN_LATE_DISTANCE * max(0.0, $direction * ([lindex $node 5] - $arrival))}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set node [lindex $nodes $best]
    set nodes [lreplace $nodes $best $best]
    lappend path $node
    lassign $node gate - x y - arrival
  }
  return $path
}

proc scan_centroid {units} {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $units {
    set sum_x [expr {$sum_x + [lindex $unit 2]}]
    set sum_y [expr {$sum_y + [lindex $unit 3]}]
  }
  list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]
}

# Cut units sorted west to east into stripes of nearly equal flop counts, one stripe a chain
proc scan_stripes {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 4]]
  }
  set stripes {}
  set stripe {}
  set taken 0
  set index 1
  foreach unit [lsort -real -index 2 $units] {
    lappend stripe $unit
    incr taken [llength [lindex $unit 4]]
    if {$index < $count && $taken >= round($total * $index / double($count))} {
      lappend stripes $stripe
      set stripe {}
      incr index
    }
  }
  lappend stripes $stripe
  return $stripes
}

# Order one stripe up its west half and down its east half, so the chain starts and ends at the south pins
# The leaves of each half are visited by nearest neighbour, the east half from its south end backwards, and the flops
# of a leaf by nearest neighbour from where the chain stands.
proc scan_snake {units} {
  set leaves {}
  foreach unit $units {
    dict lappend leaves [lindex $unit 1] $unit
  }
  set nodes [lsort -real -index 2 [lmap {leaf members} $leaves {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 5]}]
    }
    list [lindex $members 0 0] $leaf {*}[scan_centroid $members] $members [expr {$sum / [llength $members]}]
  }]]
  set half [expr {[llength $nodes] / 2}]
  set west [lrange $nodes 0 [expr {$half - 1}]]
  set east [lrange $nodes $half end]
  set order [scan_nearest_path $west [lindex $nodes 0 2] 0.0 "" "" 1]
  if {[llength $east]} {
    lappend order {*}[lreverse [scan_nearest_path $east [lindex $nodes end 2] 0.0 "" "" -1]]
  }
  set chain {}
  set x [lindex $nodes 0 2]
  set y 0.0
  set arrival ""
  foreach node $order {
    foreach unit [scan_nearest_path [lindex $node 4] $x $y [lindex $node 0] $arrival 1] {
      lappend chain {*}[lindex $unit 4]
      lassign $unit - - x y - arrival
    }
  }
  return $chain
}

proc scan_port_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Give the core clock's stripes to the chains in the west-to-east order of their pins
set core_chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  if {$chain != $SCAN_RING_CHAIN} {
    lappend core_chains [list $chain [scan_port_x "scan_in\[$chain\]"]]
  }
}
set core_chains [lsort -integer -index 1 $core_chains]
set chains {}
foreach stripe [scan_stripes [dict get $groups clk] [llength $core_chains]] entry $core_chains {
  dict set chains [lindex $entry 0] [scan_snake $stripe]
}
dict set chains $SCAN_RING_CHAIN [scan_snake [dict get $groups ring_clk]]

# Take a net off the design when nothing reads it any more, with the buffers that only drove it
proc scan_drop_if_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# Find the first buffer of the path that drives a scan output
proc scan_output_buffer {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set buffer ""
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
  }
  if {$buffer eq ""} {
    error "scan order: $name is not driven through a buffer"
  }
  return $buffer
}

# Stitch each chain again; every stage inverts, as before
set released {}
dict for {chain members} $chains {
  if {![llength $members]} {
    error "scan order: chain $chain is empty"
  }
  set previous [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      if {$old ne "NULL"} {
        lappend released [$old getName]
      }
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [[scan_output_buffer "scan_out\[$chain\]"] findITerm A]
  set old [$buffer_input getNet]
  if {$old ne $previous} {
    $buffer_input disconnect
    $buffer_input connect $previous
    lappend released [$old getName]
  }
}
# Nets are looked up by name, because dropping one net can take a buffer chain with it
foreach name [lsort -unique $released] {
  scan_drop_if_unread [$scan_block findNet $name]
}

# Count the links by where their two clock pins sit on the tree
set links {leaf 0 gate 0 other 0}
dict for {chain members} $chains {
  foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
    set first_pin [$first findITerm CLK]
    set second_pin [$second findITerm CLK]
    if {[$first_pin getNet] eq [$second_pin getNet]} {
      dict incr links leaf
    } elseif {[lindex [scan_clock_branch $first_pin] 1] eq [lindex [scan_clock_branch $second_pin] 1]} {
      dict incr links gate
    } else {
      dict incr links other
    }
  }
}
puts [format "scan order: %d links inside a leaf, %d between leaves of one gate, %d between gates" \
  [dict get $links leaf] [dict get $links gate] [dict get $links other]]

# Record the chains
set record [open $::env(RESULTS_DIR)/9_scan_chains.csv w]
puts $record "chain,clock,length,first,last"
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set clock [expr {$chain == $SCAN_RING_CHAIN ? "ring_clk" : "clk"}]
  puts $record "$chain,$clock,[llength $members],[[lindex $members 0] getName],[[lindex $members end] getName]"
  puts [format "scan order: chain %2d on %-8s %5d flops" $chain $clock [llength $members]]
}
close $record
