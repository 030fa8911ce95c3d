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

# Extract the routed layout with the kit's rules
# The stage reads no parasitics from an earlier sign-off run, so that a build gives the same layout whatever ran in
# its folder before.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/14_eco_before.spef
read_spef -corner ss $results/14_eco_before.spef
read_spef -corner ff $results/14_eco_before.spef

# Read the constraints on those wires, as sign-off does, then the wires again for the port loads
read_sdc $::env(SDC_FILE)
read_spef -corner ss $results/14_eco_before.spef
read_spef -corner ff $results/14_eco_before.spef
report_corners $reports/14_eco_timing.rpt before

# Leave the layout as it is when every corner meets setup, hold and the slew limits
set worst {max 1e30 min 1e30}
foreach scene [sta::scenes] {
  foreach side {max min} {
    dict set worst $side [expr {min([dict get $worst $side], [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
  }
}

# Count slew faults with scan_en free
# The functional constraints hold scan_en by case analysis, so the timer gives the scan enable tree no slew, while
# sign-off checks the slew of every net in both modes.
unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
set changed [expr {[dict get $worst max] < 0 || [dict get $worst min] < 0 || $slews > 0}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over their slew limit" \
  [dict get $worst max] [dict get $worst min] $slews]
if {$changed} {

  # Note each cell's master and place before the repair
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }

  # Repair what fails without moving cells, on the routes as they stand
  global_route -start_incremental
  if {$slews > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
  if {[dict get $worst max] < 0} {
    repair_timing -setup -few_cells -skip_cell_moves
  }
  if {[dict get $worst min] < 0} {
    unset_dont_use $HOLD_DELAY_CELLS
    repair_timing -hold -hold_margin $HOLD_MARGIN -skip_cell_moves
    set_dont_use $HOLD_DELAY_CELLS
  }

  # Legalize new and resized cells alone, the others held in place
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

  # Take the wires off every net whose pins changed or moved
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] cells new or resized, [dict size $nets] nets to route again"

  # Route the changed nets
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
} else {
  puts "eco: the layout stays as it is"
}

# Write the final layout before extraction
write_db $results/spc.odb
write_def $results/spc.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/spc.v

# Extract the final layout for both corners
# The kit has one set of extraction rules, so the slow and fast files hold the same parasitics.
if {$changed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
write_spef $results/spc_max.spef
file copy -force $results/spc_max.spef $results/spc_min.spef
if {$changed} {
  read_spef -corner ss $results/spc_max.spef
  read_spef -corner ff $results/spc_min.spef
  report_corners $reports/14_eco_timing.rpt after
}
