# Synthesis with gatesyn

foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> name value]} {
    error "synth.tcl: '$word' is not NAME=VALUE"
  }
  set setting($name) $value
}
foreach name {top files sdc memory out} {
  if {![info exists setting($name)]} {
    error "synth.tcl: $name=... is missing"
  }
}
array set setting [list vt {LVT RVT} parameters {} threads 4 {*}[array get setting]]

proc read_list {path} {
  set handle [open $path]
  set words [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $words {}]
}

# Remove the last netlist, so that a failed run leaves none
set out $setting(out)
file mkdir $out
file delete $out/$setting(top).v
set_thread_count $setting(threads)
puts "synth: top $setting(top), threshold flavours $setting(vt), $setting(threads) threads"

# Read the slow corner of each flavour, then the wrapper cells and macros of the memory set-up
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt $setting(vt) {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries {*}[read_list $setting(memory)/cell_lib_slow.list]
lappend libraries {*}[read_list $setting(memory)/macro_lib_slow.list]
set unique {}
foreach library $libraries {
  if {$library ni $unique} {
    lappend unique $library
    puts "synth: library $library"
  }
}
set libraries $unique
read_liberty $libraries

# Write the libraries for the equivalence job
set handle [open $out/libraries.list w]
puts $handle [join $libraries "\n"]
close $handle

# Bar the cells that the layout bars, and flops without a scan twin
# The layout bars the smallest drive strengths and scan flops. DFFHQx4, negative-edge, set-reset and latch cells
# have no muxed-scan replacement, so only DFFHQNx1 to x3 are left for registers. Clock gates are instantiated
# by the wrapper alone, so the unbarred ICG cells are never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Read the RTL
set files [read_list $setting(files)]
set parameters {}
foreach parameter $setting(parameters) {
  lappend parameters -parameter $parameter
}
puts "synth: [llength $files] source files, parameters [expr {[llength $setting(parameters)] ? $setting(parameters) : {as written}}]"
read_rtl -top $setting(top) {*}$parameters {*}$files

# Keep registers as written
# Constant and equal registers stay, so that the sign-off comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets
set_reset_inputs {rst_n ring_rst_n}

# Read the constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

# Synthesize
# The stages guide the equivalence check.
synthesize -stages $out/stages

# Count instances by threshold flavour
set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match fakeram* $master]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set handle [open $out/vt_share.txt w]
puts $handle "standard_cells $cells"
puts $handle "macros [dict get $counts macro]"
foreach flavour {LVT RVT SLVT} {
  set share [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]
  puts $handle [format "%s %d %.1f%%" $flavour [dict get $counts $flavour] $share]
}
puts $handle "unknown_flavour [dict get $counts other]"
puts $handle "worst_slack_ps [worst_slack]"
close $handle
puts "synth: [read_list $out/vt_share.txt]"

# Hold SLVT to its share of the instances
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
if {$slvt_share > 28.0} {
  error [format "synth.tcl: SLVT is %.1f%% of the standard cells, above 28%%" $slvt_share]
}

# Write the netlist
write_netlist $out/$setting(top).v
puts "synth: wrote $out/$setting(top).v"

# Report area, slack and the worst path
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
