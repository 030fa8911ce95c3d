# Clock sink arrivals

# Write the arrival of every sink of the given clocks to a table, following buffers, inverters and clock gates
# from the clock's source port. Times are in the library's unit (ps), at the corner that is loaded. The timer's
# own count of each clock's registers goes to a second table, so that a sink missed on the way shows.
proc write_clock_sinks {file count_file clocks} {
  set counts [open $count_file w]
  puts $counts "clock,registers"
  foreach clock $clocks {
    set registers 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
      if {$master eq "NULL" || ![$master isBlock]} {
        incr registers
      }
    }
    puts $counts "$clock,$registers"
  }
  close $counts

  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "clock,sink,kind,master,x_um,y_um,late_rise_ps,early_rise_ps"
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      close $out
      error "clock report: clock port $clock has no net"
    }
    set nets [list [$port getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[string match ICG* $cell]} {
          lappend nets [[$inst findITerm GCLK] getNet]
          continue
        }
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
          continue
        }
        if {[$master isBlock]} {
          set kind macro
        } elseif {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
          set kind register
        } else {
          set kind other
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set late ""
          set early ""
        } else {
          set late [get_property $pin arrival_max_rise]
          set early [get_property $pin arrival_min_rise]
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts $out [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" $clock $name $kind $cell \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $late $early]
      }
    }
  }
  close $out
}

# Print the late arrival at the output of each trunk buffer, and write it to a table when one is named
proc report_trunk {{file ""}} {
  set stages [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match clock_trunk_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {$file ne ""} {
    set out [open $file w]
    puts $out "stage,late_rise_ps"
  }
  foreach stage $stages {
    set arrival [get_property [get_pins $stage/Y] arrival_max_rise]
    puts [format "clock trunk: %-16s %6.1f ps" $stage $arrival]
    if {$file ne ""} {
      puts $out "$stage,$arrival"
    }
  }
  if {$file ne ""} {
    close $out
  }
}
