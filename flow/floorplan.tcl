# Floorplan and macro placement

source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(NETLIST)
link_design spc

# Hold a derivative to the product's netlist
if {[info exists ::env(NETLIST_MD5)]} {
  set checksum [lindex [exec md5sum $::env(NETLIST)] 0]
  if {$checksum ne $::env(NETLIST_MD5)} {
    error "floorplan: netlist $::env(NETLIST) has MD5 $checksum, not the product's $::env(NETLIST_MD5)"
  }
  puts "floorplan: netlist MD5 $checksum, the product's"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $PLACE_SITE]
  if {$found ne "NULL" && $found ne ""} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the netlist's cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for the starting utilization, wider than tall, unless the outline is frozen
if {[info exists CORE_ROWS] && [info exists CORE_SITES]} {
  set rows $CORE_ROWS
  set sites $CORE_SITES
} else {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
  set rows [expr {round(sqrt($core_target / $DIE_ASPECT_RATIO) / $row_height)}]
  set sites [expr {round($DIE_ASPECT_RATIO * $rows * $row_height / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts "floorplan: core of $rows rows and $sites sites"


# Keep the die at the same aspect ratio as the core
set margin_y $CORE_MARGIN
set margin_x [expr {$CORE_MARGIN * $DIE_ASPECT_RATIO}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# Find each macro by its cell and instance path
proc find_macro {cell path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp "^${path}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $cell at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Round up to the placement grid, measured from the core corner
proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# Place one macro with a halo that keeps its pin edge free
# The halo is equal on the west and east, because the row cutter reads its left and right the other way round
# from DEF.
proc put_macro {inst x y orient} {
  global MACRO_HALO MACRO_HALO_PIN_SIDE
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set side [expr {round($MACRO_HALO * $dbu)}]
  set pin [expr {round($MACRO_HALO_PIN_SIDE * $dbu)}]
  odb::dbBox_create $inst $pin $side $pin $side
  puts [format "floorplan: %-34s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Put macro rows on the M4 track pitch
# The fakeram pins lie on M4 tracks counted from the macro's origin, so the macro's row must also be a whole
# number of track pitches from the die origin, or the router finds no way into the pins.
set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set row_dbu [expr {round($row_height * $dbu)}]
set core_bottom_dbu [expr {round($core_bottom * $dbu)}]
if {$core_bottom_dbu % $pin_pitch} {
  error "floorplan: the core's bottom edge lies off the M4 track pitch"
}
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set macro_row_step [expr {$row_dbu * $pin_pitch / [gcd $row_dbu $pin_pitch] / double($dbu)}]
puts [format "floorplan: macros on rows every %.3f um" $macro_row_step]

set sep {[./]}
set header [find_macro fakeram_256x64 "u_output${sep}u_header${sep}u_macro"]
lassign [macro_size $header] header_width header_height
set bank_width 0
set bank_height 0

# Align the data row under the fill strip
set row_top [expr {$core_top - $FILL_STRIP_HEIGHT}]

# Place the header macro at the west end of the row, pins to its channel, or start the row at the west edge
if {$HEADER_PLACEMENT eq "row"} {
  set x [snap_up [expr {$core_left + $HEADER_CHANNEL_WIDTH}] $core_left $site_width]
  set y [snap_down [expr {$row_top - $header_height}] $core_bottom $macro_row_step]
  put_macro $header $x $y R0
  set x [snap_up [expr {$x + $header_width + $MACRO_BACK_GAP}] $core_left $site_width]
} elseif {$HEADER_PLACEMENT eq "south"} {
  set x [snap_up [expr {$core_left + $MACRO_HALO}] $core_left $site_width]
} else {
  error "floorplan: HEADER_PLACEMENT is $HEADER_PLACEMENT, not row or south"
}

# Place the four bank tiles, pins facing each tile's own channel
for {set bank 0} {$bank < 4} {incr bank} {
  set high [find_macro fakeram_256x128 "u_output${sep}u_bank_${bank}${sep}u_macro_high"]
  set low [find_macro fakeram_256x128 "u_output${sep}u_bank_${bank}${sep}u_macro_low"]
  lassign [macro_size $high] bank_width bank_height
  set y [snap_down [expr {$row_top - $bank_height}] $core_bottom $macro_row_step]
  put_macro $high $x $y MY
  set x [snap_up [expr {$x + $bank_width + $BANK_CHANNEL_WIDTH}] $core_left $site_width]
  put_macro $low $x $y R0
  set x [snap_up [expr {$x + $bank_width + $MACRO_BACK_GAP}] $core_left $site_width]
}
set row_bottom $y

# Check that the output column still fits east of the row
set output_column [expr {$core_right - $x}]
puts [format "floorplan: output column %.3f um" $output_column]
if {$output_column < $OUTPUT_COLUMN_WIDTH} {
  error [format "floorplan: output column of %.3f um is under %.1f um; the core is too narrow for the data row" \
    $output_column $OUTPUT_COLUMN_WIDTH]
}

# Place the header macro at the east end of the south band, pins east to its channel beside the dispatch port
# The corridor between the row and the header carries the banks' merged read bus east to the output column.
if {$HEADER_PLACEMENT eq "south"} {
  set x [snap_down [expr {$core_right - $HEADER_CHANNEL_WIDTH - $header_width}] $core_left $site_width]
  set y [snap_down [expr {$row_bottom - $HEADER_CORRIDOR - $header_height}] $core_bottom $macro_row_step]
  if {$y < $core_bottom + $MACRO_HALO} {
    error [format "floorplan: the south band of %.3f um cannot hold the header macro below a %.1f um corridor" \
      [expr {$row_bottom - $core_bottom}] $HEADER_CORRIDOR]
  }
  put_macro $header $x $y MY
}

# Stack the tag macros in the south band, pins east toward the lookup logic
set tags {}
for {set way 0} {$way < 4} {incr way} {
  lappend tags [find_macro fakeram7_64x28 "u_lookup${sep}u_tag_${way}${sep}u_macro"]
}
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set band [expr {$row_bottom - $core_bottom}]
set stack [expr {4 * $tag_height}]
if {$stack > $band - 2 * $MACRO_HALO} {
  error [format "floorplan: south band of %.3f um cannot hold the tag stack of %.3f um" $band $stack]
}
set x [snap_up [expr {$core_left + $TAG_CHANNEL_WIDTH}] $core_left $site_width]
set y [snap_down [expr {$core_bottom + ($band - $stack) / 2}] $core_bottom $macro_row_step]
foreach tag [lreverse $tags] {
  put_macro $tag $x $y MY
  set y [snap_up [expr {$y + $tag_height}] $core_bottom $macro_row_step]
}

# Cut rows around the macros and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO_PIN_SIDE -halo_width_y $MACRO_HALO

write_db $::env(RESULTS_DIR)/1_floorplan.odb
