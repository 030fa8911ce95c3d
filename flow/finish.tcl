# Fill, checks and final layout

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db $::env(RESULTS_DIR)/12_route.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill every row around the taps and join the fillers to the supplies
filler_placement $FILL_CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the wiring and the router's markers once more
set reports $::env(REPORTS_DIR)
set faults [check_wiring]
detailed_route -check_only -output_drc $reports/13_finish_drc.rpt
set handle [open $reports/13_finish_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "finish: $faults wiring faults, $markers router violations"
if {$faults || $markers} {
  error "finish: the routed design is not clean"
}

# Write the layout before extraction, which drops the router's patches
set results $::env(RESULTS_DIR)
write_db $results/13_finish.odb
write_def $results/13_finish.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/13_finish.v

# Extract and time both corners
# The kit has one set of extraction rules, so the slow and fast corners read the same parasitics. Each corner
# reads the file on its own, because one read for both left the fast corner's hold a few ps off sign-off's.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/13_finish.spef
read_spef -corner ss $results/13_finish.spef
read_spef -corner ff $results/13_finish.spef

# Read the constraints on the extracted wires, as sign-off does, then the wires again for the port loads
read_sdc $::env(SDC_FILE)
read_spef -corner ss $results/13_finish.spef
read_spef -corner ff $results/13_finish.spef
file delete $reports/13_finish_timing.rpt
tee -file $reports/13_finish_timing.rpt {report_design_area}
report_corners $reports/13_finish_timing.rpt extracted
tee -file $reports/13_finish_timing.rpt -append report_vt_share
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/13_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/13_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_finish_electrical.rpt

# Measure the clock tree on the extracted wires
write_clock_sinks $reports/13_clock_sinks.csv $reports/13_clock_registers.csv {clk ring_clk}
tee -file $reports/13_finish_timing.rpt -append report_trunk
