# Pin placement

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Order the bits of a bus by index, lowest first
proc ports {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spread ports evenly over a stretch of one edge
proc spread {edge names from to} {
  global die_width die_height IO_PLACER_H IO_PLACER_V placed
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position];           set layer $IO_PLACER_H }
      east  { set location [list $die_width $position];  set layer $IO_PLACER_H }
      south { set location [list $position 0];           set layer $IO_PLACER_V }
      north { set location [list $position $die_height]; set layer $IO_PLACER_V }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed $name $edge
    set position [expr {$position + $step}]
  }
}

set placed {}

# Place the handle port beside the tag macros in the south band
set band_top [expr {$core_bottom + 0.3 * ($core_top - $core_bottom)}]
spread west [ports hdl_valid hdl_ready hdl_prefetch hdl_addr*] [expr {$core_bottom + 1}] $band_top

# Place the retire port low on the east edge, next to the reference counts
set retire_top [expr {$core_bottom + 12}]
spread east [ports ret_valid ret_ready ret_entry*] [expr {$core_bottom + 1}] $retire_top

# Spread the dispatch port over the rest of the east edge
spread east [ports dsp_valid dsp_ready dsp_last dsp_error dsp_entry* dsp_header* dsp_data*] \
  [expr {$retire_top + 1}] [expr {$core_top - 1}]

# Place uploads and the read address at the west end of the north edge, read data east of them
set upload [ports upl_req_valid upl_req_ready upl_req_addr* upl_ack_valid upl_ack_ready upl_ack_addr*]
set address [ports axi_arvalid axi_arready axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_araddr*]
set data [ports axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*]
set span [expr {$core_right - $core_left - 2}]
set total [expr {[llength $upload] + [llength $address] + [llength $data]}]
set x [expr {$core_left + 1}]
foreach group [list $upload $address $data] {
  set width [expr {$span * [llength $group] / $total}]
  spread north $group $x [expr {$x + $width}]
  set x [expr {$x + $width}]
}

# Place the core and ring clocks and resets at the southwest corner, rst_n westmost
set corner [expr {$core_left + 0.5}]
spread south [list rst_n clk ring_rst_n ring_clk] $corner [expr {$corner + 4}]

# Place the ring port in the east half of the south edge, with the ring chain's scan pins in its middle
set ring_from [expr {$core_left + 0.55 * ($core_right - $core_left)}]
set ring_to [expr {$core_left + 0.85 * ($core_right - $core_left)}]
set ring [ports ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_node_id*]
set half [expr {[llength $ring] / 2}]
set ring [concat [lrange $ring 0 [expr {$half - 1}]] \
  [list "scan_in\[$SCAN_RING_CHAIN\]" scan_en "scan_out\[$SCAN_RING_CHAIN\]"] [lrange $ring $half end]]
spread south $ring $ring_from $ring_to

# Pair each other chain's scan input and output, spread west to east on both sides of the ring port
set scan_from [expr {$corner + 6}]
set west_length [expr {$ring_from - 1 - $scan_from}]
set east_length [expr {$core_right - 1 - ($ring_to + 1)}]
set chains [expr {$SCAN_CHAINS - 1}]
set stripe [expr {($west_length + $east_length) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {$scan_from + ($chain + 0.5) * $stripe}]
  if {$middle > $ring_from - 1} {
    set middle [expr {$middle + ($ring_to + 1) - ($ring_from - 1)}]
  }
  spread south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$middle - 1}] [expr {$middle + 1}]
}

# Stop on any port that no edge took
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no edge"
  }
}

# Record the pin order along each edge
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [dict get $placed $name]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $edge $along $name [[$box getTechLayer] getName] $x $y]
}
set out [open $::env(RESULTS_DIR)/pin_order.csv w]
puts $out "edge,order,pin,layer,x_um,y_um"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $out
puts "pins: [llength $rows] pins placed, order in $::env(RESULTS_DIR)/pin_order.csv"

write_db $::env(RESULTS_DIR)/2_pins.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
