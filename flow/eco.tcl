# Timing ECO on the routed design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
read_db $::env(RESULTS_DIR)/13_finish.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file delete $reports/14_eco_timing.rpt

# Extract the routed layout with the kit's rules and read it at both corners
# The stage reads no parasitics from an earlier sign-off run, so that a build gives the same layout whatever ran in
# its folder before.
proc eco_extract {name} {
  global results
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef -corner ss $results/$name.spef
  read_spef -corner ff $results/$name.spef
}

# Worst setup and hold slack over the loaded corners, in ps
proc eco_worst {} {
  set worst {max 1e30 min 1e30}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set worst $side [expr {min([dict get $worst $side], [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
  }
  return $worst
}

# Note each cell's master and place before a round of changes
proc eco_begin {} {
  global block
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  return $before
}

# Legalize the round's new and resized cells alone, route every net whose pins changed or moved, fill and check
proc eco_route {before extra_nets} {
  global block reports ANTENNA_RATIO_MARGIN FILL_CELLS
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
  }

  # Take the wires off the changed nets
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] cells new or resized, [dict size $nets] nets to route again"

  # Route them
  global_route -end_incremental
  detailed_route -output_drc $reports/14_eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/14_eco_antenna.rpt] > 0} {
    repair_antennas -ratio_margin $ANTENNA_RATIO_MARGIN
    detailed_route -output_drc $reports/14_eco_drc.rpt -verbose 1
  }

  # Fill again and check
  filler_placement $FILL_CELLS
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  set faults [check_wiring]
  detailed_route -check_only -output_drc $reports/14_eco_drc.rpt
  set handle [open $reports/14_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts "eco: $faults wiring faults, $markers router violations"
  if {$faults || $markers} {
    error "eco: the changed layout is not clean"
  }
}

# Read the constraints on the extracted wires, as sign-off does, then the wires again for the port loads
eco_extract 14_eco_before
read_sdc $::env(SDC_FILE)
read_spef -corner ss $results/14_eco_before.spef
read_spef -corner ff $results/14_eco_before.spef
report_corners $reports/14_eco_timing.rpt before

# Fit the hold cells to their windows
# Hold is repaired on the global routes, whose estimate at FF put the port registers' clocks later than extraction
# does, so inputs such as upl_req_addr came out 40 to 50 ps above their hold need at FF while short of setup at SS.
# On a path short of HOLD_TRIM_SETUP at SS, a hold cell is taken out when its path keeps HOLD_ECO_MARGIN and
# HOLD_TRIM_GUARD at FF without it, one cell at a time because the cells of one path share its slack. Each cell left
# takes the smallest hold cell that keeps that margin, tried in place and put back where none does. The round is
# routed and extracted before any repair, since nets without wires time too fast.
proc hold_cell_spare {name} {
  global HOLD_TRIM_SETUP HOLD_ECO_MARGIN HOLD_TRIM_GUARD
  set output [get_pins $name/Y]
  if {[get_property $output slack_max] > $HOLD_TRIM_SETUP} {
    return 0
  }
  set input [get_pins $name/A]
  set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  expr {[get_property $output slack_min] - $delay > $HOLD_ECO_MARGIN + $HOLD_TRIM_GUARD}
}
set spare_cells {}
foreach name [lsort -dictionary [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]] {
  if {[hold_cell_spare $name]} {
    lappend spare_cells $name
  }
}
puts "eco: [llength $spare_cells] hold cells pad their paths beyond the window"
set fitted 0
if {[llength $spare_cells]} {
  set before [eco_begin]
  set trim_nets {}
  set trimmed 0
  foreach name $spare_cells {
    if {![hold_cell_spare $name]} {
      continue
    }
    set inst [$block findInst $name]
    foreach pin {A Y} {
      lappend trim_nets [[[$inst findITerm $pin] getNet] getName]
    }
    remove_buffers $name
    incr trimmed
  }
  set resized 0
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    set output [get_pins $name/Y]
    if {[get_property $output slack_max] > $HOLD_TRIM_SETUP} {
      continue
    }
    set master [get_property $inst ref_name]
    foreach smaller [lrange $HOLD_DELAY_CELLS 0 [expr {[lsearch -exact $HOLD_DELAY_CELLS $master] - 1}]] {
      replace_cell $name $smaller
      if {[get_property $output slack_min] >= $HOLD_ECO_MARGIN + $HOLD_TRIM_GUARD} {
        incr resized
        break
      }
      replace_cell $name $master
    }
  }
  puts "eco: took out $trimmed hold cells and gave $resized a smaller one"
  eco_route $before $trim_nets
  eco_extract 14_eco_fitted
  report_corners $reports/14_eco_timing.rpt fitted
  set fitted 1
}

# Repair what still fails on the extracted wires, without moving cells
# Setup is repaired below SETUP_ECO_MARGIN and hold below HOLD_ECO_MARGIN, not only below zero: with both corners
# loaded, this session read an input's hold at FF 6 ps better than sign-off does (axi_arready into
# u_miss.event_fetch_q, +2.8 ps here, -3.5 ps there). The repair command, asked for that one endpoint, put in 221
# hold cells and resized 146 cells, which cost 15 ps of setup elsewhere. Each endpoint therefore gets one hold cell
# of its own in front of its pin, the smallest that lifts its hold above the margin. The functional constraints hold
# scan_en by case analysis, so the timer gives the scan enable tree no slew, while sign-off checks the slew of every
# net in both modes: slew faults are counted with scan_en free. Each round is routed and extracted, and the stage
# fails if the last one leaves faults.
proc hold_cell_in_front {pin} {
  global HOLD_DELAY_CELLS HOLD_ECO_MARGIN
  set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $HOLD_DELAY_CELLS 0] -buffer_name hold_eco \
    -net_name hold_eco_net]
  set name [get_full_name $buffer]
  foreach master $HOLD_DELAY_CELLS {
    replace_cell $name $master
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1]
    if {[get_property [lindex $paths 0] slack] >= $HOLD_ECO_MARGIN} {
      break
    }
  }
  puts "eco: $name ($master) in front of $pin"
}
set repaired 0
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  set worst [eco_worst]
  unset_case_analysis [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: round %d, worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over their slew limit" \
    $round [dict get $worst max] [dict get $worst min] $slews]
  if {[dict get $worst max] >= $SETUP_ECO_MARGIN && [dict get $worst min] >= $HOLD_ECO_MARGIN && $slews == 0} {
    break
  }
  if {$round == $ECO_ROUNDS} {
    if {[dict get $worst max] < 0 || [dict get $worst min] < 0 || $slews > 0} {
      error "eco: timing still fails after [expr {$ECO_ROUNDS - 1}] rounds of repair"
    }
    puts "eco: the margins are not met after [expr {$ECO_ROUNDS - 1}] rounds of repair, and the layout stays so"
    break
  }
  set before [eco_begin]
  if {$slews > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
  if {[dict get $worst max] < $SETUP_ECO_MARGIN} {
    repair_timing -setup -setup_margin $SETUP_ECO_MARGIN -few_cells -skip_cell_moves
  }
  if {[dict get $worst min] < $HOLD_ECO_MARGIN} {
    set ends [lsort -unique [lmap path [find_timing_paths -path_delay min -slack_max $HOLD_ECO_MARGIN \
      -group_path_count 1000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]]
    foreach end $ends {
      hold_cell_in_front $end
    }
  }
  eco_route $before {}
  eco_extract 14_eco_round_$round
  report_corners $reports/14_eco_timing.rpt round_$round
  set repaired 1
}
if {!$repaired && !$fitted} {
  puts "eco: the layout stays as it is"
}

# Write the final layout before extraction
write_db $results/spc.odb
write_def $results/spc.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/spc.v

# Extract the final layout for both corners
# The kit has one set of extraction rules, so the slow and fast files hold the same parasitics.
if {$repaired || $fitted} {
  eco_extract spc_max
  report_corners $reports/14_eco_timing.rpt after
} else {
  file copy -force $results/14_eco_before.spef $results/spc_max.spef
}
file copy -force $results/spc_max.spef $results/spc_min.spef
