# Clock entry and arrivals at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/spc.odb

# Read the cells and memories of this corner alone
# The memories have typical views only, so every corner reads the same memory timing.
set corner $::env(CORNER)
set tag [string toupper $corner]
foreach vt $ASAP7_USE_VT {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Time the final layout on its extracted wires, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/spc.spef

# Record the entry pin and the trunk's first buffer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(ENTRY_FILE) w]
puts $out "item,name,layer_or_master,x_um,y_um,late_rise_ps"
foreach name {clk ring_clk} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  puts $out [format "pin,%s,%s,%.3f,%.3f," $name $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clock_trunk_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set cell [$block findInst $inst]
  lassign [$cell getLocation] x y
  puts $out [format "trunk,%s,%s,%.3f,%.3f,%.1f" $inst [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_property [get_pins $inst/Y] arrival_max_rise]]
}
close $out

# Write every sink's arrival
write_clock_sinks $::env(SINKS_FILE) $::env(REGISTERS_FILE) {clk ring_clk}
report_trunk
puts "clock entry: $corner arrivals in $::env(SINKS_FILE)"
