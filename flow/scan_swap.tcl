# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: the netlist has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Swap each flop for the scan flop of the same edge, strength and threshold voltage
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverted strength vt]} {
    continue
  }
  if {$inverted ne "N"} {
    # The kit's scan flops have only QN, so a flop with Q would need an inverter that synthesis must give.
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${strength}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  dict incr swapped "$master -> [$scan_master getName]"
}

dict for {change count} $swapped {
  puts [format "scan: %6d  %s" $count $change]
}
if {[llength $kept]} {
  puts "scan: [llength $kept] flops have no scan twin, such as [lindex $kept 0]"
  error "scan: every flop must become a scan flop"
}

write_db $::env(RESULTS_DIR)/3_scan_swap.odb
