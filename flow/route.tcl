# Detailed route

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/11_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route on the global routes
set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/12_route_drc.rpt -verbose 1

# Cure antenna violations that the route left
set antennas [check_antennas -report_file $reports/12_route_antenna.rpt]
puts "route: $antennas nets break the antenna rules"
if {$antennas > 0} {
  repair_antennas -ratio_margin $ANTENNA_RATIO_MARGIN
  detailed_route -output_drc $reports/12_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/12_route_antenna.rpt]
  puts "route: $antennas nets break the antenna rules after repair"
}

# Count the router's markers
detailed_route -check_only -output_drc $reports/12_route_drc.rpt
set handle [open $reports/12_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $markers violations left by the router"

write_db $::env(RESULTS_DIR)/12_route.odb
