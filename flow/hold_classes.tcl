# Hold paths by cause, before repair

source [file join [file dirname [info script]] load.tcl]
read_db $::env(HOLD_DB)

# Time the built tree on the placement estimate, as the repair after the tree does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# Walk up from a clock pin to the port; return the leaf net, the nearest gate and whether a branch feeds an SRAM
proc hold_clock_branch {iterm} {
  set net [$iterm getNet]
  set leaf [$net getName]
  set gate free
  set sram 0
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[[[$other getInst] getMaster] isBlock]} {
        set sram 1
      }
    }
    if {[llength [$net getBTerms]] || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      if {$gate eq "free"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  list $leaf $gate $sram
}

proc hold_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $name [expr {$slash + 1}] end]
}

# Sort every endpoint under the repair's margin by the cause of its worst path
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $HOLD_MARGIN}]
set paths [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  if {$end_port} {
    set class [expr {[string match scan_out* $end_name] ? "scan output port" : "functional output port"}]
  } elseif {$start_port} {
    set class [expr {[string match scan_in* $start_name] ? "scan input port to the first flop" : "input port"}]
  } elseif {[string match */SI $end_name]} {
    lassign [hold_clock_branch [hold_iterm [file dirname $start_name]/CLK]] launch_leaf launch_gate launch_sram
    lassign [hold_clock_branch [hold_iterm [string range $end_name 0 end-3]/CLK]] capture_leaf capture_gate capture_sram
    if {$launch_sram || $capture_sram} {
      set class "chain link on a branch that also clocks an SRAM"
    } elseif {$launch_leaf eq $capture_leaf} {
      set class "chain link inside one leaf"
    } elseif {$launch_gate eq $capture_gate} {
      set class "chain link between leaves of one gate"
    } else {
      set class "chain link between gates"
    }
  } elseif {[[[[hold_iterm $end_name] getInst] getMaster] isBlock]} {
    set class "functional path into an SRAM"
  } else {
    set class "functional short path"
  }
  dict lappend classes $class [list [get_property $path slack] $start_name $end_name]
}

# Write the counts and the worst paths of each class
set out [open $::env(HOLD_REPORT) w]
puts $out "hold endpoints under $limit ps at [lindex $corners 0], constraints [file tail $::env(SDC_FILE)]: [llength $paths]"
dict for {class members} $classes {
  set worst [lindex [lsort -real -index 0 $members] 0 0]
  set negative [llength [lmap member $members {expr {[lindex $member 0] < 0 ? 1 : [continue]}}]]
  puts $out [format "%-52s %6d endpoints, %6d below 0, worst %6.1f ps" $class [llength $members] $negative $worst]
}
dict for {class members} $classes {
  puts $out "\n$class"
  foreach member [lrange [lsort -real -index 0 $members] 0 2] {
    puts $out [format "  %6.1f ps  %s -> %s" {*}$member]
  }
}
close $out
puts [exec cat $::env(HOLD_REPORT)]
