# Trial clock tree

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TRIAL_RESULTS)/3_place.odb
read_sdc $::env(TRIAL_TOP)/spc_trial_top_ss.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

# Build both trees from the ports to the registers and the instances' clock pins
# The tree builder takes each instance's clock tree from its model's clock tree arcs, so the registers are
# clocked near the block's own register arrival and not at its clock pin.
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS
detailed_placement
estimate_parasitics -placement

# Report the register arrival against each instance's clock pin, on placement estimates
foreach clock {clk ring_clk} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $BLOCK} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  foreach name $INSTANCES {
    set entry [get_property [get_pins $name/$clock] arrival_max_rise]
    puts [format "trial clock: %s at %s/%s %.1f ps, registers %.1f to %.1f ps, mean %.1f ps, %.1f ps after the pin" \
      $clock $name $clock $entry [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
      [expr {$mean - $entry}]]
  }
}

write_db $::env(TRIAL_RESULTS)/4_clock.odb
