# Trial floorplan

source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(TRIAL_TOP)/spc_trial_top.v
link_design spc_trial_top
read_sdc $::env(TRIAL_TOP)/spc_trial_top_ss.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $BLOCK]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
puts [format "trial floorplan: %s is %.3f x %.3f um" $BLOCK $block_width $block_height]

# Step the second instance by whole M9 pitches, at least one channel beyond the first
set step [expr {ceil(($block_width + $CHANNEL) / $M9_PITCH - 1e-9) * $M9_PITCH}]
puts [format "trial floorplan: instances %.1f um apart" $step]

# Size the die for both instances and a channel of registers around each
set die_width [expr {2 * $CHANNEL + $step + $block_width}]
set die_height [expr {2 * $CHANNEL + $block_height}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "trial floorplan: die %.3f x %.3f um" $die_width $die_height]

# Place both instances R0 and fix them
# A mirrored instance would move the clock entry to the southeast corner and swap the handle and dispatch edges.
set x $CHANNEL
foreach name $INSTANCES {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($CHANNEL * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "trial floorplan: %s R0 at (%.3f, %.3f) um" $name $x $CHANNEL]
  set x [expr {$x + $step}]
}

# Cut the rows under the instances and place taps in the channels
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -halo_width_x $ROW_HALO -halo_width_y $ROW_HALO

# Put each clock port on the south edge, midway between the instances' pins of that clock
foreach clock {clk ring_clk} {
  set sum 0
  foreach name $INSTANCES {
    set box [[[$block findInst $name] findITerm $clock] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  set clock_x [expr {$sum / [llength $INSTANCES] / $dbu}]
  place_pin -pin_name $clock -layer M5 -location [list $clock_x 0] -force_to_die_boundary
  puts [format "trial floorplan: port %s at x = %.3f um on the south edge" $clock $clock_x]
}

write_db $::env(TRIAL_RESULTS)/1_floorplan.odb
