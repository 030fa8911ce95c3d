# Hand-off views

# Each corner is read in a session of its own, because with several corners loaded the fast model takes the slow
# corner's clock-to-output times.
source [file join [file dirname [info script]] handoff_load.tcl]
set results $::env(RESULTS_DIR)
set corner [dict get {slow ss typical tt fast ff} $view_corner]
read_db $results/spc.odb
read_spef $results/$view_spef

if {$::env(VIEW) eq "arrival"} {

  # Read the functional constraints after the parasitics
  # The sign-off helper picks its reference registers when the constraints are read, so the tree must be
  # extracted by then.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # Measure each clock at the register nearest the mean and over all of its registers
  set arrival {}
  foreach clock {clk ring_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set late {}
    set early {}
    foreach sink [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      lappend late [get_property $sink arrival_max_rise]
      lappend early [get_property $sink arrival_min_rise]
    }
    dict set arrival $clock [dict create \
      early [format %.2f [get_property $pin arrival_min_rise]] \
      late [format %.2f [get_property $pin arrival_max_rise]] \
      mean [format %.2f [mean_clock_arrival $clock]] \
      pin [get_full_name $pin] \
      registers [llength $late] \
      first [format %.2f [tcl::mathfunc::min {*}$early]] \
      last [format %.2f [tcl::mathfunc::max {*}$late]]]
    puts "views: $clock at $corner: [dict get $arrival $clock]"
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

} else {

  # Read this corner's hand-off constraints without the input drivers
  # A driving cell in the constraints would be counted into every input arc of the model.
  set handle [open $results/spc_func_$corner.sdc]
  set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] {}]
  close $handle
  file mkdir $results/views_sdc
  set handle [open $results/views_sdc/spc_func_$corner.sdc w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $results/views_sdc/spc_func_$corner.sdc

  # Write the timing model of this corner
  write_timing_model -library_name spc_$corner -cell_name spc $results/spc_$corner.lib

  # Write the abstract once, with the slow corner
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/spc.lef
  }
}
