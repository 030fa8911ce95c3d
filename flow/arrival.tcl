# Clock arrival for the hand-off constraints

source [file join [file dirname [info script]] handoff_load.tcl]
set results $::env(RESULTS_DIR)
set corner [dict get {slow ss typical tt fast ff} $view_corner]

# Read the final netlist and the hand-off extraction
read_verilog $results/spc.v
link_design spc
read_spef $results/$view_spef

# Read the functional constraints after the parasitics
# The sign-off helper picks its reference registers when the constraints are read, so the tree must be
# extracted by then. It leaves the SRAMs out of the mean only where it finds them in the database, which the LEFs
# of the set-up provide.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Measure each clock at the register nearest the mean and over all of its registers
# The registers are counted as the helper counts them, without the SRAMs' clock pins.
set arrival {}
foreach clock {clk ring_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  set late {}
  set early {}
  foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$sink instance]] getMaster] isBlock]} continue
    lappend late [get_property $sink arrival_max_rise]
    lappend early [get_property $sink arrival_min_rise]
  }
  dict set arrival $clock [dict create \
    early [format %.4f [get_property $pin arrival_min_rise]] \
    late [format %.4f [get_property $pin arrival_max_rise]] \
    mean [format %.4f [mean_clock_arrival $clock]] \
    pin [get_full_name $pin] \
    registers [llength $late] \
    first [format %.4f [tcl::mathfunc::min {*}$early]] \
    last [format %.4f [tcl::mathfunc::max {*}$late]]]
  puts "arrival: $clock at $corner: [dict get $arrival $clock]"
}
set handle [open $results/arrival_$corner.tcl w]
dict for {clock times} $arrival {
  puts $handle [list $clock $times]
}
close $handle

# List the ports for the constraint writer
set handle [open $results/ports.tsv w]
foreach port [get_ports *] {
  puts $handle "[get_full_name $port]\t[get_property $port direction]"
}
close $handle
puts "arrival: wrote $results/arrival_$corner.tcl and $results/ports.tsv"
