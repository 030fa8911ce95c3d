# First global placement

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/4_pdn.odb

# Spread the cells for the scan stitch, which orders flops by place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -density $PLACE_DENSITY

write_db $::env(RESULTS_DIR)/5_place_initial.odb
