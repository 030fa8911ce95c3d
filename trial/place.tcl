# Trial placement of the neighbour registers

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TRIAL_RESULTS)/2_grid.odb
read_sdc $::env(TRIAL_TOP)/spc_trial_top_ss.sdc

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set offset [expr {round($REGISTER_OFFSET * $dbu)}]

# Find the block pin that each register or tie cell serves, on a net other than its clock
proc block_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return $other
      }
    }
  }
  return ""
}

# Put each cell just outside the edge that its pin sits on, level with the pin
set counts [dict create west 0 east 0 south 0 north 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set pin [block_pin $inst]
  if {$pin eq ""} {
    continue
  }
  set box [$pin getBBox]
  set outline [[$pin getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set gaps [dict create \
    west [expr {$pin_x - [$outline xMin]}] east [expr {[$outline xMax] - $pin_x}] \
    south [expr {$pin_y - [$outline yMin]}] north [expr {[$outline yMax] - $pin_y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $edge {
    west {set x [expr {[$outline xMin] - $offset - $width}]; set y [expr {$pin_y - $height / 2}]}
    east {set x [expr {[$outline xMax] + $offset}]; set y [expr {$pin_y - $height / 2}]}
    south {set x [expr {$pin_x - $width / 2}]; set y [expr {[$outline yMin] - $offset - $height}]}
    north {set x [expr {$pin_x - $width / 2}]; set y [expr {[$outline yMax] + $offset}]}
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr counts $edge
}
puts "trial place: cells beside their pins by edge: $counts"

# Legalize in the channels
detailed_placement
check_placement

write_db $::env(TRIAL_RESULTS)/3_place.odb
