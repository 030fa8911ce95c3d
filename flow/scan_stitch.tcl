# Scan chain stitch

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/5_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock of [[$iterm getInst] getName] passes through $cell [$inst getName]"
    }
  }
  error "scan: clock of [[$iterm getInst] getName] reaches no port"
}

# Sort the scan flops by clock; a synchronizer's second stage rides behind its first
set flops [dict create clk {} ring_clk {}]
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*_sync[./])stage2_q(.*)$} $name]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan: $name is clocked by $root, which has no chain"
  }
  set unit [list $inst]
  if {[regexp {^(.*_sync[./])stage1_q(.*)$} $name -> prefix suffix]} {
    set second [$block findInst "${prefix}stage2_q$suffix"]
    if {$second eq "NULL"} {
      error "scan: synchronizer stage $name has no second stage"
    }
    lappend unit $second
  }
  dict lappend flops $root [list {*}[center $inst] $unit]
}

# Order one stripe up its west half and down its east half
proc snake {units} {
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  set chain {}
  foreach unit [concat $up $down] {
    lappend chain {*}[lindex $unit 2]
  }
  return $chain
}

# Cut units sorted west to east into stripes of nearly equal flop counts
proc stripes {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set groups {}
  set group {}
  set taken 0
  set index 1
  foreach unit [lsort -integer -index 0 $units] {
    lappend group $unit
    incr taken [llength [lindex $unit 2]]
    if {$index < $count && $taken >= $total * $index / double($count)} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  return $groups
}

proc port_x {name} {
  set box [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Split the core clock flops over every chain but the ring's, pins in west-to-east order
set core_chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  if {$chain != $SCAN_RING_CHAIN} {
    lappend core_chains [list $chain [port_x "scan_in\[$chain\]"]]
  }
}
set core_chains [lsort -integer -index 1 $core_chains]
set chains {}
foreach stripe [stripes [dict get $flops clk] [llength $core_chains]] entry $core_chains {
  dict set chains [lindex $entry 0] [snake $stripe]
}
dict set chains $SCAN_RING_CHAIN [snake [dict get $flops ring_clk]]

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a buffer, so the chain's last net gains no port
proc drive_output {name source} {
  global db block
  set net [port_net $name]
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
    [$buffer findITerm Y] connect $net
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect [[$source findITerm QN] getNet]
}

# Stitch each chain; the kit's scan flops have only QN, so every stage inverts
set report [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $report "chain,clock,length,first,last"
dict for {chain members} $chains {
  if {![llength $members]} {
    error "scan: chain $chain is empty"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_output "scan_out\[$chain\]" [lindex $members end]
  set clock [expr {$chain == $SCAN_RING_CHAIN ? "ring_clk" : "clk"}]
  puts $report "$chain,$clock,[llength $members],[[lindex $members 0] getName],[[lindex $members end] getName]"
  puts [format "scan: chain %2d on %-8s %5d flops" $chain $clock [llength $members]]
}
close $report

# Split the loads into the given number of groups, cutting the longer side of their box each time
proc cluster {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set west [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $west / $groups}]
  concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $west] \
    [cluster [lrange $sorted $cut end] [expr {$groups - $west}]]
}

# Build the scan enable tree level by level from the flops up to the port
set enable [port_net scan_en]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
set loads {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[center [$iterm getInst]]]
  }
}
set level 0
while {[llength $loads] > $SCAN_EN_FANOUT} {
  set next {}
  set index 0
  foreach group [cluster $loads [expr {([llength $loads] + $SCAN_EN_FANOUT - 1) / $SCAN_EN_FANOUT}]] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable
    lappend next [list [$buffer findITerm A] {*}[center $buffer]]
    incr index
  }
  puts "scan: scan_en level $level has $index buffers"
  set loads $next
  incr level
}

write_db $::env(RESULTS_DIR)/6_scan_stitch.odb
