# Timing repair after the tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
read_db $::env(RESULTS_DIR)/9_cts.odb

# Time the ports from the built tree, on the estimated wires
# The port budgets pick their reference register when the constraints are read. Sign-off picks it on its
# extracted wires, so the constraints are read once the wires are estimated, not on a bare netlist.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Buffer every port that switches, so no port meets logic directly
buffer_ports -inputs -outputs

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN
set_dont_use $HOLD_DELAY_CELLS

# Mend the slew of hold cells on long nets, then hold again with plain buffers
# One hold cell that the repair put on a net to three stacked tag macros gave 0.41 ns of slew at SS, over the
# 0.32 ns limit.
repair_design
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement

# Report each corner
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file delete $reports/10_repair_timing.rpt
tee -file $reports/10_repair_timing.rpt {report_design_area}
report_corners $reports/10_repair_timing.rpt repair
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/10_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/10_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_repair_electrical.rpt

write_db $::env(RESULTS_DIR)/10_repair.odb
