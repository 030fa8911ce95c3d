# Hand-off extraction

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# Read the final layout from its DEF
read_lef $::env(TECH_LEF)
foreach vt $ASAP7_USE_VT {
  set tag [string map {VT ""} $vt]
  read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set the via resistances of the platform's RC settings on the cut layers
# The technology LEF gives no via resistance, so without this every via is a short. The platform's file gives them
# in kOhm and the database takes ohms.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "extract: no cut layer $name in the technology" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "extract: via %s %.1f ohm" $name [$layer getResistance]]
    incr vias
  }
}
close $handle
if {$vias == 0} { error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

# Extract with the kit's rules, coupling included
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
