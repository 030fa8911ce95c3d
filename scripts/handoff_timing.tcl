# Port slacks of the hand-off views

if {[info exists ::env(MODEL_TOP)]} {

  # Read a timing model and the cells that the constraints name, in a top of one instance
  foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(MODEL_TOP)
  link_design spc_top

} else {

  # Read the netlist and parasitics
  source [file join [file dirname [info script]] .. flow handoff_load.tcl]
  read_verilog $::env(HANDOFF_DIR)/spc.v
  link_design spc
  read_spef $::env(HANDOFF_DIR)/spc.spef
}

# Read the constraints between markers, so that the check can tell their messages from the rest
puts "handoff-timing: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff-timing: constraints read"
check_setup -verbose
puts "handoff-timing: setup checked"

# Measure the early and late arrival at the register nearest the mean arrival of each clock
# The port delays carry this register's arrival, so its early to late spread bounds how much worse than sign-off a
# port can read. It is picked here as the block's own constraints pick it, from the netlist and parasitics alone.
if {[info exists ::env(HANDOFF_HELPER)]} {
  set ::clock_tree_built 1
  source $::env(HANDOFF_HELPER)
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} { error "no register nearest the mean arrival of $name" }
    set pin [lindex $words end]
    puts [format "handoff-timing: spread %s %s %.4f %.4f" $name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Write the worst setup and hold slack through every port
# A port that no path reaches has no slack and is written as none. So is a port whose net reaches no cell (the
# unread axi_rresp[0]), to which openroad's timer still gives its own input delay as a negative slack.
set handle [open $::env(HANDOFF_SLACKS) w]
puts $handle "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
  set connected [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    set timed [expr {$connected && [string is double -strict $slack] && abs($slack) < 1e6}]
    lappend slacks [expr {$timed ? [format %.4f $slack] : "none"}]
  }
  puts $handle "[get_full_name $port]\t[get_property $port direction]\t[join $slacks \t]"
}
close $handle
puts "handoff-timing: wrote $::env(HANDOFF_SLACKS)"

# Time each of sign-off's worst port paths again, from and to the same pins
# Sign-off lists only the worst path of each endpoint, so a port's own worst path may be missing from its facts.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

if {[info exists ::env(HANDOFF_PAIRS)]} {
  set pairs [open $::env(HANDOFF_PAIRS)]
  set handle [open $::env(HANDOFF_PAIR_SLACKS) w]
  puts $handle "side\tport\tpin\tslack"
  set count 0
  while {[gets $pairs line] >= 0} {
    lassign [split $line \t] side direction port pin
    set port_object [get_ports $port]
    set pin_object [get_pins -quiet [escaped $pin]]
    if {![llength $pin_object]} {
      set pin_object [get_pins -quiet $pin]
    }
    if {![llength $pin_object]} {
      error "handoff-timing: no pin $pin"
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -path_delay $side -from $port_object -to $pin_object]
    } else {
      set paths [find_timing_paths -path_delay $side -through $pin_object -to $port_object]
    }
    set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $handle "$side\t$port\t$pin\t$slack"
    incr count
  }
  close $pairs
  close $handle
  puts "handoff-timing: timed $count paths of sign-off again in $::env(HANDOFF_PAIR_SLACKS)"
}
