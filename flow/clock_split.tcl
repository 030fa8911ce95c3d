# Clock budget split at one corner

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_db $::env(RESULTS_DIR)/spc.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Write the sinks and the trunk on the extracted wires
set corner [lindex $corners 0]
set reports $::env(REPORTS_DIR)
write_clock_sinks $reports/15_clock_sinks_$corner.csv $reports/15_clock_registers_$corner.csv {clk ring_clk}
report_trunk $reports/15_clock_trunk_$corner.csv
