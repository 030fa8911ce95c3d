# Hand-off views

# Each corner's timing model is written in a session of its own, because with both corners loaded the fast
# model takes the slow corner's clock-to-output times.
source [file join [file dirname [info script]] load.tcl]
set results $::env(RESULTS_DIR)
set view $::env(VIEW)
read_db $results/spc.odb
set ::clock_tree_built 1

if {$view eq "sdc"} {

  # Write each mode's constraints as the tree and the ports now stand
  foreach mode {func shift} {
    read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] spc_$mode.sdc]
  }
  read_spef $results/spc_max.spef
  foreach mode {func shift} {
    write_sdc -mode $mode -digits 3 $results/spc_$mode.sdc
  }

} else {

  # Copy the functional constraints without the input drivers
  # A driving cell in the constraints would be counted into every arc of the model.
  set copy $results/views_sdc
  file mkdir $copy
  foreach name {spc_func.sdc spc_common.sdc} {
    set handle [open [file join [file dirname $::env(SDC_FILE)] $name]]
    set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] {}]
    close $handle
    set handle [open $copy/$name w]
    puts -nonewline $handle $text
    close $handle
  }
  read_sdc $copy/spc_func.sdc
  read_spef $results/[expr {$view eq "slow" ? "spc_max.spef" : "spc_min.spef"}]

  # Write the timing model of this corner
  set corner [dict get {slow ss fast ff} $view]
  write_timing_model -library_name spc_$corner -cell_name spc $results/spc_$corner.lib

  # Write the abstract once, with the slow corner
  if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/spc.lef
  }
}
