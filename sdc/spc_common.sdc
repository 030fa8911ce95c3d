# Clocks, ports and exceptions of both modes

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period $spc_clk_period [get_ports clk]

# Register-ring clock
create_clock -name ring_clk -period $spc_ring_clk_period [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held by the mode: low in functional mode, high in shift, so only the mode's own paths are timed.
set_case_analysis $spc_scan_en [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their only timing view is typical
foreach shape {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$shape]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$shape]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set spc_core [at_mean_arrival clk]
set spc_ring [at_mean_arrival ring_clk]

proc spc_budget {timing pattern budget} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$timing -max $budget $inputs
    set_input_delay {*}$timing -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$timing -max $budget $outputs
    set_output_delay {*}$timing -min 0 $outputs
  }
}

# Handle port
spc_budget $spc_core hdl_* 400

# Dispatch port
spc_budget $spc_core dsp_* 450

# Retire port
spc_budget $spc_core ret_* 500

# AXI read master
# axi_araddr[7:0], axi_arlen, axi_arsize and axi_arburst are constant by design (one aligned five-beat INCR burst per fetch).
spc_budget $spc_core axi_* 600

# Upload port
spc_budget $spc_core upl_* 600

# Scan chains 0 to 14
# Scan ports take 40% of their chain's clock period, the share that the ring ports have, so the chain ends can sit
# anywhere on the south edge and shift still closes with top-level wiring.
set spc_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend spc_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spc_budget $spc_core $spc_chains [expr {0.4 * $spc_clk_period}]

# Register ring
spc_budget $spc_ring ring_in_* 2000
spc_budget $spc_ring ring_out_* 2000

# Scan chain 15
spc_budget $spc_ring {scan_in[15] scan_out[15]} [expr {0.4 * $spc_ring_clk_period}]

# Ring node number
# ring_node_id is a strap that is tied at integration and never changes while the clocks run, so it is bounded
# like a crossing instead of given a budget, and has no hold check.
set_input_delay 0 -clock ring_clk [get_ports ring_node_id*]
set_max_delay -ignore_clock_latency $spc_clk_period -from [get_ports ring_node_id*]
set_false_path -hold -from [get_ports ring_node_id*]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and enter two-flop synchronizers in their own domains, so the
# wire to the first stage is bounded by one core clock period and has no hold check.
# The zero input delays only name the clock that each pin is taken into.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $spc_clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core to ring crossings
# The ring clock is asynchronous to the core clock. Every path from clk to ring_clk ends at a two-flop synchronizer
# (acknowledge, core-reset status) or at response data held until the synchronized acknowledge, so it is bounded by
# one core clock period and has no hold check.
set_max_delay -ignore_clock_latency $spc_clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossings
# Every path from ring_clk to clk ends at the request synchronizer or at request data held until the synchronized
# request, so it is bounded by one core clock period and has no hold check.
set_max_delay -ignore_clock_latency $spc_clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
