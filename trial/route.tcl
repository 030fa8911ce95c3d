# Trial routing

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TRIAL_RESULTS)/4_clock.odb
read_sdc $::env(TRIAL_TOP)/spc_trial_top_ss.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set results $::env(TRIAL_RESULTS)

# Route every net
global_route -allow_congestion -congestion_report_file $results/5_congestion.rpt
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1

# Count the violations that the router left
set handle [open $results/5_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set status [open $results/5_route_status.txt w]
puts $status "violations $markers"
close $status
puts "trial route: $markers violations left by the router"

# Extract the routed wires for the timing sessions
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route.spef

write_def $results/5_route.def
write_db $results/5_route.odb
