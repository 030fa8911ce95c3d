# Global route and repair on its wires

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
read_db $::env(RESULTS_DIR)/10_repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# Keep other nets out of the pins' corridors
# The abstract clears each pin's layer from the pin to the die edge, with the layer's spacing beside it, and the
# top level keeps its routes to the block. A port net of the first 0.909 ns build ran along the north edge on M4
# and dropped on M5 one track beside upl_req_addr[28], which put two new obstructions into that pin's corridor.
# A band along each edge, as deep as a corridor and a margin, blocks the layers above and below the edge's pin
# layer, so that only a net's own straight wire on the pin layer reaches the edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round($PIN_BAND_DEPTH * $dbu)}]
set tech [ord::get_db_tech]
set bands 0
foreach {edge layers} [list north $PIN_BAND_LAYERS_V south $PIN_BAND_LAYERS_V west $PIN_BAND_LAYERS_H \
    east $PIN_BAND_LAYERS_H] {
  switch $edge {
    north { set box [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] }
    south { set box [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]] }
    west  { set box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]] }
    east  { set box [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] }
  }
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    incr bands
  }
}
puts "groute: $bands routing obstructions along the die edges, $PIN_BAND_DEPTH um deep"

# Route every net; the step fails on overflow
set reports $::env(REPORTS_DIR)
file delete $reports/11_groute_timing.rpt
tee -file $reports/11_groute_overflow.rpt \
  [list global_route -verbose -congestion_report_file $reports/11_congestion.rpt]

# Read the constraints on the routed estimate, then repair setup and hold on it
# The port budgets pick their reference register as the constraints are read, as sign-off does on its wires.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_corners $reports/11_groute_timing.rpt routed
repair_timing -setup -setup_margin $SETUP_MARGIN
unset_dont_use $HOLD_DELAY_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN
set_dont_use $HOLD_DELAY_CELLS

# Mend the slew of hold cells on long nets, then hold again with plain buffers
# One hold cell that the repair put on a net to three stacked tag macros gave 0.41 ns of slew at SS, over the
# 0.32 ns limit.
repair_design
repair_timing -hold -hold_margin $HOLD_MARGIN

# Take out hold cells that leave hold met without them on paths short of setup slack
# The repair pads ends that already meet its margin, so an input such as upl_ack_addr carried four hold cells where
# two held hold at the fast corner, and each cost setup at the slow one.
set trimmed 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set output [get_pins $name/Y]
  if {[get_property $output slack_max] > $HOLD_TRIM_SETUP} {
    continue
  }
  set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  if {[get_property $output slack_min] - $delay > $HOLD_MARGIN + $HOLD_TRIM_GUARD} {
    remove_buffers $name
    incr trimmed
  }
}
puts "groute: took out $trimmed hold cells"

# Legalize and reroute what the repair moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_repaired.rpt
check_placement

# Report each corner on the final global routes
estimate_parasitics -global_routing
tee -file $reports/11_groute_timing.rpt -append {report_design_area}
report_corners $reports/11_groute_timing.rpt repaired
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/11_groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/11_groute_hold.rpt

write_db $::env(RESULTS_DIR)/11_groute.odb
