# Trial power grid

source [file join [file dirname [info script]] load.tcl]
read_db $::env(TRIAL_RESULTS)/1_floorplan.odb

# Connect the supply pins of the cells and the instances
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the offset of the M9 straps from the first instance's supply pins
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set first [$block findInst [lindex $INSTANCES 0]]
set block_x [expr {double([lindex [$first getLocation] 0]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set ground_offset {}
foreach mterm [[$first getMaster] getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {$ground_offset eq "" || $centre < $ground_offset} {
          set ground_offset $centre
        }
      }
    }
  }
}
if {$ground_offset eq ""} {
  error "trial grid: $BLOCK has no ground pin on M9"
}
set m9_offset [expr {fmod($block_x + $ground_offset - $core_x, $M9_PITCH)}]
puts [format "trial grid: M9 strap centres from %.3f um in the core, VSS first, pitch %.1f um" $m9_offset $M9_PITCH]

# Lay rails on M1 and M2 and straps on M7, M8 and M9
# Each M7 strap lies under an M9 strap of its own net. The rails reach M8 through it, because a stack of vias from
# a rail straight to M9 is blocked wherever an M8 strap of the other net runs over the rail.
define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid top -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid top -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid top -layer M7 -width $M7_WIDTH -pitch $M9_PITCH \
  -offset $m9_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M8 -width $M8_WIDTH -pitch $M8_PITCH -offset $M8_OFFSET
add_pdn_stripe -grid top -layer M9 -width $M9_WIDTH -pitch $M9_PITCH -offset $m9_offset -starts_with GROUND \
  -extend_to_boundary

# Join the layers
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen

# Run each M9 strap on over the block's supply pin that it lines up with
# The grid stops short of the instances, which it takes as obstructions, so the strap is carried across the
# instance on the pin's own track. Where the abstract obstructs M9 beside or over the pin, the carried strap meets
# the obstruction, and the trial's check counts that pin as not joined.
set joins 0
foreach name $INSTANCES {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "R0"} {
    error "trial grid: $name is [$inst getOrient], not R0"
  }
  lassign [$inst getLocation] origin_x origin_y
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M9"} {
          continue
        }
        set x_min [expr {$origin_x + [$box xMin]}]
        set x_max [expr {$origin_x + [$box xMax]}]

        # Find the grid's strap ends below and above the instance on this track
        set below {}
        set above {}
        foreach swire [$net getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne $layer || [$sbox xMin] != $x_min || [$sbox xMax] != $x_max} {
              continue
            }
            if {[$sbox yMax] <= [$outline yMin] && ($below eq "" || [$sbox yMax] > $below)} {
              set below [$sbox yMax]
            }
            if {[$sbox yMin] >= [$outline yMax] && ($above eq "" || [$sbox yMin] < $above)} {
              set above [$sbox yMin]
            }
          }
        }
        if {$below eq "" || $above eq ""} {
          error "trial grid: no M9 strap of [$net getName] lines up with $name at x = [expr {double($x_min) / $dbu}] um"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $layer $x_min $below $x_max $above STRIPE
        incr joins
      }
    }
  }
}
puts "trial grid: carried $joins M9 straps across the instances onto their supply pins"

# Check that each net of the grid is one piece with the instances' supply pins
set status [open $::env(TRIAL_RESULTS)/2_grid_status.txt w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "trial grid: $net is not one piece: $message"
    puts $status "cut_off $net"
  } else {
    puts $status "connected $net"
  }
}
close $status

write_db $::env(TRIAL_RESULTS)/2_grid.odb
