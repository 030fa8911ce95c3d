# Hand-off views

# Each corner is read in a session of its own, because with several corners loaded the fast model takes the slow
# corner's clock-to-output times.
source [file join [file dirname [info script]] handoff_load.tcl]
set results $::env(RESULTS_DIR)
set corner [dict get {slow ss typical tt fast ff} $view_corner]
read_db $results/spc.odb
read_spef $results/$view_spef

if {$::env(VIEW) eq "model"} {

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

  # Write the abstract once, with the slow corner, and open its obstructions at the pins
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/spc_abstract_raw.lef
    exec $::env(PYTHON) [file join [file dirname [info script]] .. scripts abstract_lef.py] \
      --raw $results/spc_abstract_raw.lef --def $results/spc.def --tech-lef $::env(TECH_LEF) \
      --out $results/spc.lef >@ stdout 2>@ stderr
  }
} else {
  error "views: no view named $::env(VIEW)"
}
