# Timing-driven placement

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/6_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place again for timing, from the stitched first placement
global_placement -timing_driven -incremental -density $PLACE_DENSITY

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
tee -file $reports/7_place_timing.rpt {report_design_area}
tee -file $reports/7_place_timing.rpt -append {report_worst_slack -max -digits 3}
tee -file $reports/7_place_timing.rpt -append {report_tns -digits 3}
tee -file $reports/7_place_timing.rpt -append {report_worst_slack -min -digits 3}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/7_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_electrical.rpt
check_setup -verbose > $reports/7_place_constraints.rpt

# Join the supply pins of repair buffers, then check both grids
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/7_place.odb
write_def $::env(RESULTS_DIR)/7_place.def
write_verilog $::env(RESULTS_DIR)/7_place.v
