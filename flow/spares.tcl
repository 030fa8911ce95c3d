# Spare cell groups

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/5_place_initial.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Split the group over two rows: the flops and ties in one, the gates in the other
set lower {}
set upper {}
set group_width {0 0}
foreach {cell name} $SPARE_CELLS {
  set found [$db findMaster ${name}_ASAP7_75t_$SPARE_VT]
  if {$found eq "NULL"} {
    error "spares: no cell $name"
  }
  set level [expr {$cell in $SPARE_TIE_HIGH ? "hi" : "lo"}]
  set inputs {}
  foreach mterm [$found getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
      lappend inputs [$mterm getName] $level
    }
  }
  set width [$found getWidth]
  if {[string match flop* $cell] || [string match tie* $cell]} {
    lappend lower [list $cell $found $inputs]
    lset group_width 0 [expr {[lindex $group_width 0] + $width}]
  } else {
    lappend upper [list $cell $found $inputs]
    lset group_width 1 [expr {[lindex $group_width 1] + $width}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {int(ceil(double([tcl::mathfunc::max {*}$group_width]) / $site_width)) * $site_width}]

# Collect the row segments and the cells already fixed in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans of one row, each as long as a group at least
proc free_spans {y} {
  global rows blocked width
  if {![dict exists $rows $y]} {
    return {}
  }
  set taken [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
  set spans {}
  foreach segment [dict get $rows $y] {
    lassign $segment left right
    set start $left
    foreach cell $taken {
      lassign $cell cell_left cell_right
      if {$cell_right <= $start || $cell_left >= $right} {
        continue
      }
      if {$cell_left - $start >= $width} {
        lappend spans [list $start $cell_left]
      }
      set start [expr {max($start, $cell_right)}]
    }
    if {$right - $start >= $width} {
      lappend spans [list $start $right]
    }
  }
  return $spans
}

# Find the legal place for a group nearest to a point, in two rows one above the other
proc group_spot {x y} {
  global rows width row_height site_width core
  set best {}
  set best_distance 1e30
  foreach bottom [dict keys $rows] {
    set distance_y [expr {abs($bottom + $row_height - $y)}]
    if {$distance_y >= $best_distance} {
      continue
    }
    set top [expr {$bottom + $row_height}]
    foreach low [free_spans $bottom] {
      foreach high [free_spans $top] {
        set left [expr {max([lindex $low 0], [lindex $high 0])}]
        set right [expr {min([lindex $low 1], [lindex $high 1])}]
        if {$right - $left < $width} {
          continue
        }
        set origin [$core xMin]
        set place [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set place [expr {$origin + (($place - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$place + $width > $right} {
          set place [expr {$place - $site_width}]
        }
        set distance [expr {abs($place + $width / 2 - $x) + $distance_y}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $place $bottom $distance]
        }
      }
    }
  }
  return $best
}

# Measure each register's distance to its nearest group
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set groups {}
set nearest [lrepeat [llength $registers] 1e30]

# Bring each register's distance to its nearest group up to date with a new group
proc note_group {group_x group_y} {
  global registers nearest
  set index 0
  foreach register $registers {
    lassign $register name x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}

proc farthest_register {} {
  global registers nearest
  set worst 0
  set index 0
  foreach distance $nearest {
    if {$distance > [lindex $nearest $worst]} {
      set worst $index
    }
    incr index
  }
  list {*}[lindex $registers $worst] [lindex $nearest $worst]
}

# Find the middle of the registers out of reach within reach of one of them
proc uncovered_middle {x y reach} {
  global registers nearest
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $registers distance $nearest {
    lassign $register name register_x register_y
    if {$distance > $reach && abs($register_x - $x) + abs($register_y - $y) <= $reach} {
      set sum_x [expr {$sum_x + $register_x}]
      set sum_y [expr {$sum_y + $register_y}]
      incr count
    }
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Build one group at its place and fix it
proc add_group {place bottom} {
  global db block blocked lower upper width row_height groups rows
  set index [llength $groups]
  set nets {}
  foreach {row cells} [list $bottom $lower [expr {$bottom + $row_height}] $upper] {
    set orient [lindex [dict get $rows $row] 0 2]
    set x $place
    foreach entry $cells {
      lassign $entry cell master inputs
      set inst [odb::dbInst_create $block $master "spare_${index}_$cell"]
      $inst setOrient $orient
      $inst setLocation $x $row
      $inst setPlacementStatus FIRM
      dict set nets $cell $inst
      set x [expr {$x + [$master getWidth]}]
    }
    dict lappend blocked $row [list $place [expr {$place + $width}]]
  }

  # Tie every input low or high
  foreach level {lo hi} pin {L H} {
    set net [odb::dbNet_create $block "spare_${index}_tie_$level"]
    [[dict get $nets tie$level] findITerm $pin] connect $net
    dict set ties $level $net
  }
  foreach entry [concat $lower $upper] {
    lassign $entry cell master inputs
    set inst [dict get $nets $cell]
    foreach {pin level} $inputs {
      [$inst findITerm $pin] connect [dict get $ties $level]
    }
  }

  # Hang the flops on the clock and the scan enable, with a net on QN for the chain
  foreach cell {flop0 flop1} {
    set inst [dict get $nets $cell]
    [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
    [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
    [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${index}_${cell}_qn"]
  }

  # Hold the gates, ties and tie nets against every repair
  # The flops stay free, because the tree builder, the scan stitch and hold repair on their chain links must
  # still connect their clock, enable and scan pins.
  dict for {cell inst} $nets {
    if {![string match flop* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  lappend groups [list [expr {$place + $width / 2}] [expr {$bottom + $row_height}]]
  note_group {*}[lindex $groups end]
}

# Lay groups on a staggered grid over the core
# Alternate rows are offset by half a pitch, so that the grid's diamonds of Manhattan reach tile the core with half
# the groups of a square grid.
set pitch [expr {round($SPARE_GRID * $dbu)}]
set snap [expr {$pitch / 2}]
set line 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set start [expr {[$core xMin] + $pitch / 2 + ($line % 2) * $pitch}]
  for {set x $start} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
    set spot [group_spot $x $y]
    if {[llength $spot] && [lindex $spot 2] <= $snap} {
      add_group {*}[lrange $spot 0 1]
    }
  }
  incr line
}
puts "spares: [llength $groups] groups on the $SPARE_GRID um grid"

# Add groups until every register is within reach
# Each new group goes to the middle of the registers out of reach around the farthest one. Placement still moves the
# registers, so the stage aims below the reach that the floorplan check holds.
set reach [expr {round($SPARE_PLACE_REACH * $dbu)}]
while 1 {
  lassign [farthest_register] name x y distance
  if {$distance <= $reach} {
    break
  }
  if {[llength $groups] >= $SPARE_MAX_GROUPS} {
    error "spares: $SPARE_MAX_GROUPS groups leave $name [expr {double($distance) / $dbu}] um from the nearest"
  }
  set spot [group_spot {*}[uncovered_middle $x $y $reach]]
  if {![llength $spot]} {
    error "spares: no place for a group near $name"
  }
  add_group {*}[lrange $spot 0 1]
  puts [format "spares: group %d for %s, %.1f um from its nearest group" [expr {[llength $groups] - 1}] $name \
    [expr {double($distance) / $dbu}]]
}

# Report the pool
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
set spare_cells [expr {[llength $groups] * ([llength $lower] + [llength $upper])}]
puts [format "spares: %d groups, %d cells, %.2f%% of %d cells; farthest register %s at %.1f um" [llength $groups] \
  $spare_cells [expr {100.0 * $spare_cells / ($cells - $spare_cells)}] [expr {$cells - $spare_cells}] $name \
  [expr {double($distance) / $dbu}]]
set report [open $::env(RESULTS_DIR)/spares.csv w]
puts $report "group,x,y"
set index 0
foreach group $groups {
  lassign $group x y
  puts $report [format "%d,%.3f,%.3f" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}
close $report

write_db $::env(RESULTS_DIR)/5_spares.odb
