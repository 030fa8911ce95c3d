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
  read_spef $::env(HANDOFF_DIR)/$view_spef
}

# Read the constraints between markers, so that the check can tell their messages from the rest
puts "handoff-timing: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff-timing: constraints read"
check_setup -verbose
puts "handoff-timing: setup checked"

# Write the worst setup and hold slack through every port
# A port that no path reaches has no slack and is written as none.
set handle [open $::env(HANDOFF_SLACKS) w]
puts $handle "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "none"}]
  }
  puts $handle "[get_full_name $port]\t[get_property $port direction]\t[join $slacks \t]"
}
close $handle
puts "handoff-timing: wrote $::env(HANDOFF_SLACKS)"
