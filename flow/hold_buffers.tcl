# Hold buffers by the path they delay

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
foreach vt $ASAP7_USE_VT {
  set tag [string map {VT ""} $vt]
  read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc hold_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back through buffers to the net's source, a port or a cell output
proc hold_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [hold_driver $net]
    if {$driver eq "" || ![hold_is_buffer [$driver getInst]]} {
      return [list cell [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Walk forward through buffers and collect the sink pins
proc hold_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[hold_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [list sram [$inst getName]]
      } else {
        lappend sinks [list [[$iterm getMTerm] getName] [$inst getName]]
      }
    }
  }
  return $sinks
}

# Sort the buffers that the repair named as hold buffers
set counts {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  lassign [hold_source [[$inst findITerm A] getNet]] kind source
  set pins [lsort -unique [lmap sink [hold_sinks [[$inst findITerm Y] getNet]] {lindex $sink 0}]]
  if {$kind eq "port"} {
    set class [expr {[string match scan_in* $source] ? "scan input port" : "input port"}]
  } elseif {"port" in $pins} {
    set class "output port"
  } elseif {"SI" in $pins} {
    set class "chain link"
  } elseif {"sram" in $pins} {
    set class "functional path into an SRAM"
  } else {
    set class "functional path"
  }
  dict incr counts $class
}

set out [open $::env(HOLD_REPORT) w]
set total 0
dict for {class count} $counts {
  puts $out [format "%-32s %6d hold buffers" $class $count]
  incr total $count
}
puts $out [format "%-32s %6d hold buffers" total $total]
close $out
puts [exec cat $::env(HOLD_REPORT)]
