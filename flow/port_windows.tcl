# Port timing windows

source [file join [file dirname [info script]] load.tcl]
read_db $::env(WINDOW_DB)

# Time both corners on the extracted wires
# The wires come before the constraints, because the port budgets pick their reference register when the
# constraints are read, and again after them, because the constraints' port loads change the annotation.
set ::clock_tree_built 1
proc window_wires {} {
  read_spef -corner ss $::env(WINDOW_SPEF)
  read_spef -corner ff $::env(WINDOW_SPEF)
}
window_wires
read_sdc $::env(SDC_FILE)
window_wires

# Name the class of a functional port; scan, clock and reset pins have none
proc port_class {name} {
  foreach class {hdl_ dsp_ ret_ axi_ upl_ ring_in_ ring_out_} {
    if {[string match $class* $name]} {
      return [string trimright $class _]
    }
  }
  return ""
}

# Delay of a path from its first point to its end, and its hold cells
# For an input the first point is the port, for an output the launching register's clock pin.
proc path_figures {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set hold_cells 0
  set hold_delay 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [get_ports -quiet [get_full_name $pin]] eq ""
        && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
      incr hold_cells
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  list [expr {$last - $first}] $hold_cells $hold_delay
}

# Worst setup path at SS and worst hold path at FF of every functional port
set rows {}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set class [port_class $name]
  if {$class eq ""} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [find_timing_paths $side $port -path_delay max -corner ss -group_path_count 1 -endpoint_path_count 1]
  set hold [find_timing_paths $side $port -path_delay min -corner ff -group_path_count 1 -endpoint_path_count 1]
  if {![llength $setup] && ![llength $hold]} {
    lappend untimed $name
    continue
  }
  if {![llength $setup] || ![llength $hold]} {
    error "windows: $name has no timed path at one corner"
  }
  lassign [path_figures [lindex $setup 0]] setup_delay setup_hold_cells setup_hold_delay
  lassign [path_figures [lindex $hold 0]] hold_delay hold_cells hold_cell_delay
  set setup_slack [get_property [lindex $setup 0] slack]
  set hold_slack [get_property [lindex $hold 0] slack]
  set register [expr {$direction eq "input" ? [get_full_name [get_property [lindex $setup 0] endpoint]] \
    : [get_full_name [get_property [lindex $setup 0] startpoint]]}]

  # The window: the least delay that hold needs at FF, and the most that setup allows at SS
  set need [expr {$hold_delay - $hold_slack}]
  set bound [expr {$setup_delay + $setup_slack}]
  lappend rows [list $class $name $direction $setup_slack $hold_slack $setup_delay $bound $hold_delay $need \
    $setup_hold_cells $setup_hold_delay $register]
}

# Write each class's window, then its ports shortest of setup
set out [open $::env(WINDOW_REPORT) w]
puts $out "port windows at SS (setup) and FF (hold), clk at [get_property [get_clocks clk] period] ps, [file tail $::env(WINDOW_SPEF)]"
puts $out [format "%-9s %-6s %5s %9s %9s %12s %12s %10s %9s" class dir ports "setup ps" "hold ps" \
  "SS delay ps" "SS bound ps" "FF need ps" "hold cells"]
foreach class {hdl dsp ret axi upl ring_in ring_out} {
  foreach direction {input output} {
    set members [lsort -real -index 3 [lsearch -all -inline -index 0 [lsearch -all -inline -index 2 $rows $direction] $class]]
    if {![llength $members]} {
      continue
    }
    set worst_hold [lindex [lsort -real -index 4 $members] 0 4]
    set longest [lindex [lsort -real -decreasing -index 5 $members] 0 5]
    set bound [lindex [lsort -real -index 6 $members] 0 6]
    set need [lindex [lsort -real -decreasing -index 8 $members] 0 8]
    set cells [tcl::mathop::+ {*}[lmap member $members {lindex $member 9}]]
    puts $out [format "%-9s %-6s %5d %9.1f %9.1f %12.1f %12.1f %10.1f %9d" $class $direction [llength $members] \
      [lindex $members 0 3] $worst_hold $longest $bound $need $cells]
  }
}
puts $out "ports without a timed path at either corner: [expr {[llength $untimed] ? [join $untimed] : "none"}]"
puts $out "\nports shortest of setup: slack at SS, hold slack at FF, delay and its bound at SS, delay and its need at FF, hold cells"
foreach row [lrange [lsort -real -index 3 $rows] 0 19] {
  lassign $row class name direction setup_slack hold_slack setup_delay bound hold_delay need cells cell_delay register
  puts $out [format "  %-18s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %d (%.1f ps)  %s" $name $setup_slack $hold_slack \
    $setup_delay $bound $hold_delay $need $cells $cell_delay $register]
}
close $out
puts [exec cat $::env(WINDOW_REPORT)]
