# Setup paths by class

source [file join [file dirname [info script]] load.tcl]
read_db $::env(CLASS_DB)

# Time the layout on its extracted wires, or on the placement estimate before routing
# The wires come before the constraints, because the port budgets pick their reference register when the
# constraints are read, and again after them, because the constraints' port loads change the annotation.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set extracted [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""}]
proc class_wires {} {
  global extracted CLOCK_WIRE_LAYER
  if {$extracted} {
    read_spef $::env(CLASS_SPEF)
  } else {
    set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
    estimate_parasitics -placement
  }
}
set ::clock_tree_built $::env(CLASS_TREE_BUILT)
class_wires
read_sdc $::env(SDC_FILE)
class_wires
set wires [expr {$extracted ? [file tail $::env(CLASS_SPEF)] : "placement estimate"}]
set period [get_property [get_clocks clk] period]
set uncertainty 35.0

# Name the class of a path from its start and end
# The first rule that matches wins, so a path that starts in the upload window and ends in the miss engine is
# an address compare.
proc setup_class {start end} {
  if {[get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne ""} {
    return "ports"
  }
  if {[string match u_lookup.u_tag_*.u_macro/* $start]} {
    return "tag read, compare and hit-way select"
  }
  if {[string match u_lookup.u_refcount.* $start] || [string match u_lookup.u_refcount.* $end]} {
    return "reference-count update and victim select"
  }
  if {[string match u_lookup.u_upload.* $start] || [string match u_lookup.u_upload.* $end]
      || [regexp {^u_miss\.g_slot\[\d+\]\.u_slot\.addr_q} $start]
      || [regexp {^u_miss\.g_slot\[\d+\]\.u_slot\.hold_q} $end]} {
    return "upload-window and fetch-slot address compares"
  }
  if {[string match u_lookup.* $start] || [string match u_lookup.* $end]} {
    return "handle-ready and lookup compare"
  }
  if {[string match u_output.* $start] || [string match u_output.* $end]} {
    return "data-bank read and bank select to the output register"
  }
  if {[string match u_miss.* $start] || [string match u_miss.* $end]} {
    return "miss engine"
  }
  return "others"
}

# Find the clock pin of a register or an SRAM
proc clock_pin {instance} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet $instance/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Split a path into its launch clock, clock-to-output, cells, wires, capture clock and setup
proc path_stages {path} {
  global period uncertainty
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set start_name [get_full_name $start]
  set stages [dict create launch 0.0 launch_early 0.0 clock_to_output 0.0 cells 0 cell_delay 0.0 wire_delay 0.0 \
    capture 0.0 capture_late 0.0 setup 0.0 start_cell port fanout 0 hold_cells 0 hold_delay 0.0]

  # Launch clock and the first stage; an input port's arrival stands for the launch clock
  if {[get_ports -quiet $start_name] ne ""} {
    dict set stages launch [get_property [lindex $points 0] arrival]
    dict set stages launch_early [get_property [lindex $points 0] arrival]
  } else {
    set instance [file dirname $start_name]
    set launch_pin [clock_pin $instance]
    if {$launch_pin ne ""} {
      dict set stages launch [get_property $launch_pin arrival_max_rise]
      dict set stages launch_early [get_property $launch_pin arrival_min_rise]
    }
    dict set stages clock_to_output [expr {[get_property [lindex $points 0] arrival] - [dict get $stages launch]}]
    dict set stages start_cell [get_property [get_cells $instance] ref_name]
    set net [get_nets -quiet -of_objects $start]
    if {$net ne ""} {
      dict set stages fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
  }

  # Cell arcs end on an output pin, wire arcs on an input pin
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    set delay [expr {$arrival - $previous}]
    if {[get_ports -quiet [get_full_name $pin]] eq "" && [get_property $pin direction] eq "output"} {
      dict incr stages cells
      dict set stages cell_delay [expr {[dict get $stages cell_delay] + $delay}]
      if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        dict incr stages hold_cells
        dict set stages hold_delay [expr {[dict get $stages hold_delay] + $delay}]
      }
    } else {
      dict set stages wire_delay [expr {[dict get $stages wire_delay] + $delay}]
    }
    set previous $arrival
  }

  # Capture clock, and the setup time left once the pessimism removal is taken off
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne ""} {
    dict set stages capture [get_property $capture_pin arrival_min_rise]
    dict set stages capture_late [get_property $capture_pin arrival_max_rise]
  }
  dict set stages setup [expr {$period + [dict get $stages capture] - $uncertainty - [get_property $path required]}]
  return $stages
}

# Write the derates that the path pays on each side, and its hold cells
# The late derate is 5% over the nominal delay and the early one 5% under it, so the clocks' nominal arrival is the
# mean of their early and late ones. The pessimism removal gives back the shared part of the two clock paths.
proc class_derates {out stages} {
  set data [expr {([dict get $stages cell_delay] + [dict get $stages wire_delay]) * 0.05 / 1.05}]
  set launch [expr {([dict get $stages launch] - [dict get $stages launch_early]) / 2.0}]
  set capture [expr {([dict get $stages capture_late] - [dict get $stages capture]) / 2.0}]
  puts $out [format "  derates: data %.1f ps, launch clock %.1f ps, capture clock %.1f ps; hold cells %d, %.1f ps" \
    $data $launch $capture [dict get $stages hold_cells] [dict get $stages hold_delay]]
}

# Sort every endpoint under the limit by class
set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0}]
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
set classes {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict lappend classes [setup_class $start $end] [list [get_property $path slack] $start $end $path]
}

# Write the counts, then the worst path of each class by stage
set out [open $::env(CLASS_REPORT) w]
puts $out [format "setup endpoints under %s ps at %s, clk at %.0f ps, %s: %d" $limit [lindex $corners 0] $period \
  $wires [llength $paths]]
puts $out [format "%-56s %9s %9s %11s" class endpoints "worst ps" "total ps"]
set order {"tag read, compare and hit-way select" "handle-ready and lookup compare"
  "upload-window and fetch-slot address compares"
  "data-bank read and bank select to the output register" "reference-count update and victim select"
  "miss engine" "ports" "others"}
foreach class $order {
  set members [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  if {![llength $members]} {
    puts $out [format "%-56s %9d %9s %11s" $class 0 -- --]
    continue
  }
  set total [tcl::mathop::+ {*}[lmap member $members {expr {min(0.0, [lindex $member 0])}}]]
  puts $out [format "%-56s %9d %9.1f %11.1f" $class [llength $members] [lindex $members 0 0] $total]
}
foreach class $order {
  if {![dict exists $classes $class]} {
    continue
  }
  lassign [lindex [dict get $classes $class] 0] slack start end path
  set stages [path_stages $path]
  puts $out "\n$class"
  puts $out [format "  worst %.1f ps: %s -> %s" $slack $start $end]
  if {[get_ports -quiet $start] ne ""} {
    puts $out [format "  input arrives at %.1f ps, capture clock %.1f ps" [dict get $stages launch] [dict get $stages capture]]
  } elseif {[get_ports -quiet $end] ne ""} {
    puts $out [format "  launch clock %.1f ps, output port" [dict get $stages launch]]
  } else {
    puts $out [format "  launch clock %.1f ps late, capture clock %.1f ps early (%.1f ps late), %.1f ps against the path" \
      [dict get $stages launch] [dict get $stages capture] [dict get $stages capture_late] \
      [expr {[dict get $stages launch] - [dict get $stages capture]}]]
  }
  puts $out [format "  start %s, clock to output %.1f ps, %d loads" [dict get $stages start_cell] \
    [dict get $stages clock_to_output] [dict get $stages fanout]]
  if {[get_ports -quiet $end] ne ""} {
    puts $out [format "  %d cells %.1f ps, wires %.1f ps, required %.1f ps" [dict get $stages cells] \
      [dict get $stages cell_delay] [dict get $stages wire_delay] [get_property $path required]]
  } else {
    puts $out [format "  %d cells %.1f ps, wires %.1f ps, setup less pessimism removal %.1f ps" [dict get $stages cells] \
      [dict get $stages cell_delay] [dict get $stages wire_delay] [dict get $stages setup]]
  }
  class_derates $out $stages
  foreach member [lrange [dict get $classes $class] 1 4] {
    puts $out [format "  %6.1f ps  %s -> %s" {*}[lrange $member 0 2]]
  }
}

# The tag read's own worst path, whatever its endpoint's worst path is
set tag_paths [find_timing_paths -from [get_cells u_lookup.u_tag_*.u_macro] -path_delay max -group_path_count 1 \
  -sort_by_slack]
if {![llength $tag_paths]} {
  error "classes: no timed path leaves a tag memory"
}
set path [lindex $tag_paths 0]
set stages [path_stages $path]
puts $out "\ntag read path"
puts $out [format "  worst %.1f ps: %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]]]
puts $out [format "  launch clock %.1f ps late, capture clock %.1f ps early (%.1f ps late), clock to output %.1f ps" \
  [dict get $stages launch] [dict get $stages capture] [dict get $stages capture_late] [dict get $stages clock_to_output]]
puts $out [format "  %d cells %.1f ps, wires %.1f ps, setup less pessimism removal %.1f ps" [dict get $stages cells] \
  [dict get $stages cell_delay] [dict get $stages wire_delay] [dict get $stages setup]]
class_derates $out $stages

# Hold cells on paths under the limit
set padded 0
set padding 0.0
foreach path $paths {
  set stages [path_stages $path]
  if {[dict get $stages hold_cells]} {
    incr padded
    set padding [expr {$padding + [dict get $stages hold_delay]}]
  }
}
puts $out [format "\nhold cells on setup paths under %s ps: %d paths with %d cells in the design, %.1f ps on those paths" \
  $limit $padded [llength [get_cells -quiet hold*]] $padding]
close $out
puts [exec cat $::env(CLASS_REPORT)]
