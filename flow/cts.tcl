# Clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
read_db $::env(RESULTS_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CLOCK_TRUNK)]} {
  set CLOCK_TRUNK $::env(CLOCK_TRUNK)
}

# Find the SRAM clock sinks on clk
# Each SRAM clock pin sits behind a clock gate of its own, whose clock pin is the sink on clk. A macro pin straight
# on clk is a sink too. Each entry is the sink and the macro pin that it clocks.
set clock_net [[$block findBTerm clk] getNet]
set macro_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_sinks [list $iterm $iterm]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend macro_sinks [list $iterm [lindex $loads 0]]
    }
  }
}

proc center_um {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the nearest point of a row that is clear of the macros and their halos, and at least so long
proc row_point {x y {least_length 0}} {
  global dbu
  set best {}
  set best_distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] / $dbu + 1.0}]
    set right [expr {[$box xMax] / $dbu - 1.0}]
    if {$right - $left < $least_length} {
      continue
    }
    set row_x [expr {min(max($x, $left), $right)}]
    set row_y [expr {[$box yMin] / $dbu}]
    set distance [expr {abs($row_x - $x) + abs($row_y + 0.135 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}

# Size each SRAM gate like a clock buffer and place it at its macro's clock pin
# The gate stands in for the last buffer of the tree, so it gets a buffer's drive.
set gate_master [$db findMaster $MACRO_CLOCK_GATE]
set sram_gates {}
foreach sink $macro_sinks {
  lassign $sink iterm macro_pin
  set gate [$iterm getInst]
  if {$gate eq [$macro_pin getInst]} {
    continue
  }
  $gate swapMaster $gate_master
  lassign [$macro_pin getAvgXY] found x y
  lassign [row_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] row_x row_y
  $gate setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
  lappend sram_gates [$gate getName]
}

# Take the SRAM clock sinks off clk
# The tree builder would give the macros a tree of their own, clocked apart from the registers that they exchange
# data with. They are hung on the register tree once it is built.
foreach sink $macro_sinks {
  [lindex $sink 0] disconnect
}
puts "cts: [llength $macro_sinks] SRAM clock sinks taken off clk, [llength $sram_gates] of them gates ($MACRO_CLOCK_GATE)"

# Place one trunk buffer and give it an output net of its own
# Bank channels are left to the bank registers, since a tap there crowds the channel with the tree's wires.
proc trunk_buffer {name x y input} {
  global db block dbu CLOCK_TRUNK_BUFFER CLOCK_TRUNK_ROW_LENGTH
  lassign [row_point $x $y $CLOCK_TRUNK_ROW_LENGTH] row_x row_y
  set inst [odb::dbInst_create $block [$db findMaster $CLOCK_TRUNK_BUFFER] $name]
  $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  puts [format "cts: trunk buffer %-16s at %7.2f %7.2f" $name $row_x $row_y]
  return $output
}

if {$CLOCK_TRUNK} {
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # Weigh each load of clk by its registers, a clock gate by those behind it
  set loads {}
  set total 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set weight 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set weight 0
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$gated isOutputSignal]} {
          incr weight
        }
      }
    }
    lassign [center_um $inst] x y
    lappend loads [list $iterm $x $y $weight [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    incr total $weight
  }

  # Find the centroid of the far half of the sinks, by distance from the pin
  set taken 0
  set sum_x 0.0
  set sum_y 0.0
  set far 0
  foreach load [lsort -real -index 4 $loads] {
    lassign $load iterm x y weight
    if {$taken >= $total / 2} {
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr far $weight
    }
    incr taken $weight
  }
  set tap_x [expr {$sum_x / $far}]
  set tap_y [expr {$sum_y / $far}]
  puts [format "cts: %d sinks on clk, far-half centroid at %.2f %.2f, %.1f um from the pin" $total $tap_x $tap_y \
    [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]

  # Lay the trunk from a buffer at the pin to the tap, repeated along the way
  set root_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set net [trunk_buffer clock_trunk_0 $pin_x $root_y $clock_net]
  set trunk_nets [list $net]
  set length [expr {abs($tap_x - $pin_x) + abs($tap_y - $root_y)}]
  set trunk_stages [expr {max(1, int(ceil($length / $CLOCK_TRUNK_BUFFER_DISTANCE)))}]
  for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set share [expr {double($stage) / $trunk_stages}]
    set net [trunk_buffer clock_trunk_$stage [expr {$pin_x + ($tap_x - $pin_x) * $share}] \
      [expr {$root_y + ($tap_y - $root_y) * $share}] $net]
    lappend trunk_nets $net
  }
  set tap_net $net
  set trunk_nets [lrange $trunk_nets 0 end-1]

  # Move every load of clk to the tap
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $tap_net
  }

  # Route the trunk on M6 and M7 with its own width and spacing
  create_ndr -name clock_trunk -width $CLOCK_TRUNK_WIDTH -spacing $CLOCK_TRUNK_SPACING
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_net_routing -layers $CLOCK_TRUNK_LAYERS [get_nets [lmap net $trunk_nets {$net getName}]]

  # Legalize the trunk buffers and hold them
  # With the trunk held, the tree builder works from the tap down and still balances the gated branches against
  # the free ones. A build limited to the tap and gate nets (-clk_nets) left the gated branches about 200 ps late.
  detailed_placement
  set trunk_cells {}
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend trunk_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $trunk_cells]
  set_dont_touch [get_nets [concat clk [lmap net $trunk_nets {$net getName}]]]
}

# Build the tree
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW

# Find the nets of the tree that clk reaches through buffers alone, held trunk nets aside
proc free_tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {![$net isDoNotTouch]} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Put one more buffer of a macro's clock chain between the tree net and the chain
# A chain runs from the tree net to its sink, the SRAM gate or the macro pin, and its first buffer is nearest the tree.
proc chain_buffer {name sink source} {
  global db block dbu MACRO_CLOCK_BUFFER macro_chain
  set chain [dict get $macro_chain $name]
  set inst [odb::dbInst_create $block [$db findMaster $MACRO_CLOCK_BUFFER] \
    "macro_clock_[llength $chain]_[string map {. _} $name]"]
  set net [odb::dbNet_create $block "[$inst getName]_net"]
  $net setSigType CLOCK
  lassign [$sink getAvgXY] found x y
  lassign [row_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] row_x row_y
  $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set load [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $sink}]
  $load disconnect
  $load connect $net
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $source
  dict set macro_chain $name [linsert $chain 0 $inst]
}

# The free net that drives the buffer of a tree net, or nothing for a held or unbuffered net
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set parent [[$inst findITerm A] getNet]
        if {$parent ne "NULL" && ![$parent isDoNotTouch]} {
          return $parent
        }
      }
    }
  }
  return ""
}

# Take the first buffer out of a macro's clock chain
proc chain_remove {name sink} {
  global macro_chain
  set chain [dict get $macro_chain $name]
  set first [lindex $chain 0]
  set source [[$first findITerm A] getNet]
  set net [[$first findITerm Y] getNet]
  set load [expr {[llength $chain] > 1 ? [[lindex $chain 1] findITerm A] : $sink}]
  $load disconnect
  $load connect $source
  odb::dbInst_destroy $first
  odb::dbNet_destroy $net
  dict set macro_chain $name [lrange $chain 1 end]
}

# Estimate the arrivals on the built tree
detailed_placement
estimate_parasitics -placement
set register_times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match SDF* [get_property [$pin instance] ref_name]]} {
    lappend register_times [get_property $pin arrival_max_rise]
  }
}
set register_times [lsort -real $register_times]
set target [expr {([lindex $register_times 0] + [lindex $register_times end]) / 2.0}]
puts [format "cts: registers of clk arrive from %.1f to %.1f ps, %.1f ps on average; the SRAM pins aim at %.1f ps" \
  [lindex $register_times 0] [lindex $register_times end] \
  [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}] $target]
report_trunk

# Stitch the scan chains again along the built tree
source [file join [file dirname [info script]] scan_order.tcl]

# Hang each SRAM clock sink on the free tree, behind a chain of buffers that meets the middle of the registers'
# arrivals
# The skew limit spans every sink, so the SRAM pins aim at the middle of the registers' span, not their mean. At
# 0.909 ns the gated registers of the output queue, the upload window and the fetch slots formed a late tail, 700
# of them from 260 to 282 ps with the rest from 218 ps, and SRAM pins aimed at the mean of 223 ps came out as early
# as 201 ps, 81.4 ps before the latest register.
# Gated nets are left out, because an SRAM gate must see every clock edge. The chain starts at the free net nearest
# the sink that leaves the fewest stages to make up. A gate adds its own delay, so its chain may have no buffer.
# Only leaf nets, which drive no other clock buffer, take a chain: on a net higher up, the chain's load slows the
# whole subtree below it. At 0.909 ns four bank chains on clknet_2_0_0 made about 700 registers of the output
# queue, the upload window and the fetch slots 40 ps later than the rest.
set free_nets {}
foreach net [free_tree_nets $clock_net] {
  set leaf 1
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf && $driver ne ""} {
    lappend free_nets [list $net [late_arrival "[[$driver getInst] getName]/Y"]]
  }
}
set macro_chain {}
foreach sink $macro_sinks {
  lassign $sink iterm macro_pin
  set gated [expr {[$iterm getInst] ne [$macro_pin getInst]}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_cost 1e30
  foreach entry $free_nets {
    lassign $entry net arrival
    set distance 1e30
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    }
    set gate_ps [expr {$gated ? $MACRO_CLOCK_GATE_PS : 0}]
    set stages [expr {max(1 - $gated, round(($target - $arrival - $gate_ps) / $MACRO_CLOCK_STAGE_PS))}]
    set cost [expr {abs($arrival + $stages * $MACRO_CLOCK_STAGE_PS + $gate_ps - $target) \
      + $distance * $MACRO_CLOCK_PS_PER_UM}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $stages $distance]
    }
  }
  lassign $best net stages distance
  set name [[$macro_pin getInst] getName]
  dict set macro_chain $name {}
  $iterm connect $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    chain_buffer $name $iterm $net
  }
  puts [format "cts: %-34s on %-34s %d buffers%s, %.1f um away" $name [$net getName] $stages \
    [expr {$gated ? " and its gate" : ""}] $distance]
}

# Even out the chains against the registers, at the macro pins
foreach round {1 2 3 4} {
  detailed_placement
  estimate_parasitics -placement
  set changed 0
  foreach sink $macro_sinks {
    lassign $sink iterm macro_pin
    set gated [expr {[$iterm getInst] ne [$macro_pin getInst]}]
    set name [[$macro_pin getInst] getName]
    set gap [expr {$target - [late_arrival $name/[[$macro_pin getMTerm] getName]]}]
    set chain [dict get $macro_chain $name]
    set source [expr {[llength $chain] ? [[[lindex $chain 0] findITerm A] getNet] : [$iterm getNet]}]
    if {$gap > 0.6 * $MACRO_CLOCK_STAGE_PS} {
      chain_buffer $name $iterm $source
      incr changed
    } elseif {$gap < -0.6 * $MACRO_CLOCK_STAGE_PS && [llength $chain] > 1 - $gated} {
      chain_remove $name $iterm
      incr changed
    } elseif {$gap < -0.6 * $MACRO_CLOCK_STAGE_PS && $gated} {
      # Move a gate that hangs straight on a late net up to the net that feeds that net's buffer
      set parent [tree_parent [$iterm getNet]]
      if {$parent ne ""} {
        $iterm disconnect
        $iterm connect $parent
        incr changed
      }
    }
  }
  puts "cts: round $round changed $changed SRAM clock chains"
  if {!$changed} {
    break
  }
}

# Hold the SRAM gates at their size through repair
if {[llength $sram_gates]} {
  set_dont_touch [get_cells $sram_gates]
}

# Legalize the tree
detailed_placement
check_placement

# Report the tree at the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
write_clock_sinks $reports/9_clock_sinks.csv $reports/9_clock_registers.csv {clk ring_clk}
tee -file $reports/9_cts_clock.rpt {report_clock_latency}
tee -file $reports/9_cts_clock.rpt -append {report_clock_skew}
tee -file $reports/9_cts_clock.rpt -append report_trunk
tee -file $reports/9_cts_clock.rpt -append report_vt_share
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/9_cts_setup.rpt

write_db $::env(RESULTS_DIR)/9_cts.odb
