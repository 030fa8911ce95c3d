# Global route

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# Route once, keeping the congestion map and the overflow by layer
set reports $::env(REPORTS_DIR)
tee -file $reports/8_groute_overflow.rpt \
  [list global_route -allow_congestion -verbose -congestion_report_file $reports/8_congestion.rpt]

# Report timing on the routed estimate
estimate_parasitics -global_routing
tee -file $reports/8_groute_timing.rpt {report_worst_slack -max -digits 3}
tee -file $reports/8_groute_timing.rpt -append {report_tns -digits 3}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/8_groute_setup.rpt

write_guides $::env(RESULTS_DIR)/8_groute.guide
write_db $::env(RESULTS_DIR)/8_groute.odb
