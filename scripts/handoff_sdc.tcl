#!/usr/bin/env tclsh
# Hand-off SDC writer

proc usage {} {
  puts stderr "usage: handoff_sdc.tcl --sdc MODE.sdc --ports PORTS.tsv --arrival ARRIVAL.tcl --corner NAME --helper FILE --out OUT.sdc"
  exit 2
}

proc fail {text} {
  puts stderr "handoff-sdc: error: $text"
  exit 1
}

# Read the options
array set option {}
foreach {key value} $argv {
  if {$key ni {--sdc --ports --arrival --corner --helper --out} || $value eq ""} usage
  set option($key) $value
}
foreach key {--sdc --ports --arrival --corner --helper --out} {
  if {![info exists option($key)]} usage
}
set sdc_file [file normalize $option(--sdc)]
set sdc_dir [file dirname $sdc_file]
set helper [file normalize $option(--helper)]

# Read the ports: name and direction, one bit a line
set port_names {}
array set port_direction {}
set handle [open $option(--ports)]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2} continue
  lassign $line name direction
  lappend port_names $name
  set port_direction($name) $direction
}
close $handle
if {![llength $port_names]} { fail "no ports in $option(--ports)" }

# Read the measured arrivals: clock, then early, late and mean in ps, and the reference register
set handle [open $option(--arrival)]
set arrival [read $handle]
close $handle
if {[catch {dict size $arrival}]} { fail "$option(--arrival) is not a Tcl dictionary" }

proc number {value} {
  if {![string is double -strict $value]} { fail "not a number: $value" }
  if {$value == round($value)} { return [expr {round($value)}] }
  return [string trimright [string trimright [format %.4f $value] 0] .]
}

# Objects are tagged names, so that a list remembers what it holds
proc names {objects kind} {
  set found {}
  foreach object $objects {
    if {![string match $kind:* $object]} { fail "expected $kind objects, got $object" }
    lappend found [string range $object [string length $kind:] end]
  }
  return $found
}

proc match_ports {patterns filter quiet} {
  set found {}
  foreach pattern $patterns {
    set hits {}
    foreach name $::port_names {
      set hit [expr {[string first * $pattern] < 0 && [string first ? $pattern] < 0
        ? $name eq $pattern : [string match [string map {[ \\[ ] \\]} $pattern] $name]}]
      if {$hit && ($filter eq "" || $::port_direction($name) eq $filter)} { lappend hits port:$name }
    }
    if {![llength $hits] && !$quiet} { fail "get_ports $pattern matches no port" }
    lappend found {*}$hits
  }
  return [lsort -dictionary -unique $found]
}

# Paragraph comments of a file, by line
proc paragraph {file line} {
  if {![info exists ::source_lines($file)]} {
    set handle [open $file]
    set ::source_lines($file) [split [read $handle] \n]
    close $handle
  }
  set lines $::source_lines($file)
  set start [expr {$line - 1}]
  while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} { incr start -1 }
  set comments {}
  for {set index $start} {$index < $line} {incr index} {
    set text [string trim [lindex $lines $index]]
    if {[string match #* $text]} { lappend comments $text }
  }
  return [list $file:$start $comments]
}

# The outermost command of the innermost SDC file that is running
proc site {} {
  set file ""
  set line 0
  for {set level 1} {$level <= [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    set name [file normalize [dict get $frame file]]
    if {[file dirname $name] ne $::sdc_dir} continue
    if {$name ne $file} {
      set file $name
      set line [dict get $frame line]
    }
  }
  if {$file eq ""} { fail "a constraint was called from outside the SDC folder" }
  return [paragraph $file $line]
}

set records {}
proc record {args} {
  lappend ::records [list [site] $args]
}

# Object queries
# The block's SDC runs here in plain Tcl, and every constraint command only records what it was given. Objects are
# names tagged with their kind, and the records are written out later on ports and clocks alone.
set clock_names {}

proc get_ports {args} {
  set filter ""
  set quiet 0
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet { set quiet 1 }
      -filter {
        set expression [lindex $args [incr index]]
        if {![regexp {^direction\s*==\s*(input|output)$} $expression -> filter]} { fail "filter not understood: $expression" }
      }
      default { lappend patterns {*}$word }
    }
  }
  match_ports $patterns $filter $quiet
}

proc all_inputs {} { match_ports * input 0 }
proc all_outputs {} { match_ports * output 0 }
proc all_clocks {} { lmap name $::clock_names { set name clock:$name } }

proc get_clocks {patterns} {
  set found {}
  foreach pattern $patterns {
    set hits [lsearch -all -inline -glob $::clock_names $pattern]
    if {![llength $hits]} { fail "get_clocks $pattern matches no clock" }
    lappend found {*}[lmap name $hits { set name clock:$name }]
  }
  return $found
}

proc get_lib_cells {patterns} { lmap pattern $patterns { set pattern libcell:$pattern } }

# Constraint commands
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  lappend ::clock_names $name
  record create_clock {*}$args
}

foreach command {set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
                 set_timing_derate set_max_delay set_false_path set_input_delay set_output_delay} {
  proc $command {args} "record $command {*}\$args"
}

# Replace the sign-off helper by the measured arrival
# Its reference registers cannot be named outside the block, so their measured arrival goes into each port delay.
rename source tcl_source
proc source {file} {
  set file [file normalize [file join $::sdc_dir $file]]
  if {$file eq $::helper} {
    record arrival_note
    return
  }
  if {[file dirname $file] ne $::sdc_dir} { fail "$file is outside the SDC folder" }
  uplevel #0 [list tcl_source $file]
}

proc at_mean_arrival {clock} {
  set name [names [get_clocks $clock] clock]
  if {![dict exists $::arrival $name]} { fail "no measured arrival for clock $name" }
  list -clock $name -mean_arrival $name
}

# Run the project's SDC
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc_file]} message]} { fail "$sdc_file: $message" }
rename source {}
rename tcl_source source

# Writing
proc objects {objects} {
  set kinds [lsort -unique [lmap object $objects { lindex [split $object :] 0 }]]
  if {[llength $kinds] != 1} { fail "mixed or empty object list: $objects" }
  set kind [lindex $kinds 0]
  set list [names $objects $kind]
  switch -- $kind {
    clock {
      if {[lsort $list] eq [lsort $::clock_names]} { return {[all_clocks]} }
      return "\[get_clocks {$list}\]"
    }
    libcell { return "\[get_lib_cells {$list}\]" }
    port {
      if {[lsort $objects] eq [lsort [all_inputs]]} { return {[all_inputs]} }
      if {[lsort $objects] eq [lsort [all_outputs]]} { return {[all_outputs]} }
      return "\[get_ports {[buses $list]}\]"
    }
  }
  fail "unknown object kind $kind"
}

# Name a whole bus once
proc buses {names} {
  array set bits {}
  foreach name $::port_names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { incr bits($bus) }
  }
  array set chosen {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { incr chosen($bus) }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && $chosen($bus) == $bits($bus)} {
      if {"$bus\[*\]" ni $words} { lappend words "$bus\[*\]" }
    } else {
      lappend words $name
    }
  }
  return [join $words]
}

# Port delays with the measured arrival of their clock
proc port_delay {command words} {
  set clock ""
  set mean ""
  set side ""
  set rest {}
  for {set index 0} {$index < [llength $words] - 1} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -mean_arrival { set mean [lindex $words [incr index]] }
      -max - -min { set side $word }
      -reference_pin - -source_latency_included - -network_latency_included { fail "$command $word is not supported" }
      default {
        if {[string is double -strict $word]} { set delay $word } else { lappend rest $word }
      }
    }
  }
  set ports [objects [lindex $words end]]
  if {![info exists delay]} { fail "$command without a delay" }
  if {$mean ne ""} {
    if {$side eq ""} { fail "$command with the mean arrival needs -max or -min" }
    set times [dict get $::arrival $mean]

    # The reference register launches an input and captures an output. Setup launches late and captures early,
    # and hold does the reverse, so only an input's maximum delay and an output's minimum take the late arrival.
    set input [expr {$command eq "set_input_delay"}]
    set edge [expr {($side eq "-max") == $input ? "late" : "early"}]
    set shift [dict get $times $edge]
    set delay [expr {$input ? $delay + $shift : $delay - $shift}]
  }
  set line [list $command -clock $clock]
  if {$side ne ""} { lappend line $side }
  return "[join [concat $line $rest]] [number $delay] $ports"
}

proc plain {command words} {
  set line [list $command]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^(port|clock|libcell):} [lindex $word 0]]} {
      lappend line [objects $word]
    } elseif {$word in {-from -to} && [regexp {^(port|clock|libcell):} [lindex $words $index+1 0]]} {
      lappend line $word [objects [lindex $words [incr index]]]
    } elseif {[string is double -strict $word]} {
      lappend line [number $word]
    } else {
      lappend line $word
    }
  }
  join $line
}

proc arrival_note {} {
  set lines [list "# Port budgets count from the mean clock arrival at the registers" \
    "# A port has no clock tree, so each budget below has the arrival at the register nearest the mean added to" \
    "# an input delay and taken off an output delay. That register launches the inputs and captures the outputs," \
    "# so an input takes the late arrival into its maximum delay and the early one into its minimum, and an output" \
    "# the early arrival into its maximum and the late one into its minimum, as the block's own setup and hold" \
    "# checks take them. Measured on the routed layout at $::option(--corner), in ps:"]
  dict for {clock times} $::arrival {
    lappend lines [format "#   %-9s early %7s  late %7s  mean of all registers %7s" $clock \
      [number [dict get $times early]] [number [dict get $times late]] [number [dict get $times mean]]]
  }
  return $lines
}

set output [list \
  "# Shader program cache, [string map {spc_ ""} [file rootname [file tail $sdc_file]]] mode, $option(--corner) corner" \
  "# Generated by scripts/handoff_sdc.tcl from [file join [file tail $sdc_dir] [file tail $sdc_file]] and the clock arrival that" \
  "# the routed layout gives at $option(--corner). Do not edit: rebuild the hand-off views instead." \
  "# Times are in ps and capacitances in fF, the units of the ASAP7 libraries." \
  "# It names ports and clocks only, and sources nothing."]
set last ""
foreach entry $records {
  lassign $entry where call
  lassign $where place comments
  set words [lassign $call command]
  if {$command eq "arrival_note"} {
    lappend output "" {*}[arrival_note]
    set last $place
    continue
  }
  if {$place ne $last} {
    lappend output "" {*}$comments
    set last $place
  }
  if {$command in {set_input_delay set_output_delay}} {
    lappend output [port_delay $command $words]
  } else {
    lappend output [plain $command $words]
  }
}

set handle [open $option(--out) w]
puts $handle [join $output \n]
close $handle
puts "handoff-sdc: wrote $option(--out) ([llength $records] constraints, $option(--corner))"
