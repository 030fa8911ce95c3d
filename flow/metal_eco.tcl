# Metal-only ECO for stray read beats

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/metal_eco.rpt w]

proc note {text} {
  global report
  puts "metal_eco: $text"
  puts $report $text
}

# The change as gates of the spare mix
# Each row is name, cell, inputs by pin, what the output drives (a flop's D, a 1.2 register's D, or the loads of
# r_valid_q for the splice) and the registers or gates that it should lie near. An input is either a new gate's name,
# or qn:INST (the QN net of a 1.2 register, its complement), d:INST (the net on its D pin) or rst_n (the complement of
# core_reset). A new flop stores its flag unchanged, so its QN is the flag's complement.
set miss u_miss
set regs u_ring.u_regs
set change {}

# Register outputs in both polarities
# Every new load of a 1.2 register hangs on an inverter of its own beside it, so that no 1.2 path gains much load.
# The rows run from the beat's path, which has the least slack, to the ring registers, and spares are taken in that order.
foreach {name register} [list \
    id0 "$miss.r_id_q\[0\]\$_DFF_P_" id1 "$miss.r_id_q\[1\]\$_DFF_P_" id2 "$miss.r_id_q\[2\]\$_DFF_P_" \
    valid "$miss.r_valid_q\$_SDFF_PP0_" last "$miss.r_last_q\$_DFF_P_" \
    issue0 "$miss.issue_slot_q\[0\]\$_SDFFE_PP1P_" issue1 "$miss.issue_slot_q\[1\]\$_SDFFE_PP1P_" \
    issue2 "$miss.issue_slot_q\[2\]\$_SDFFE_PP1P_" fetch "$miss.event_fetch_q\$_SDFF_PP0_" \
    access_valid "$regs.access_valid_q\$_SDFF_PP0_" access_write "$regs.access_write_q\$_SDFFE_PP0P_" \
    address1 "$regs.access_address_q\[1\]\$_SDFFE_PP0P_"] {
  dict set register_of $name $register
}
set id_register [lmap bit {0 1 2} {dict get $register_of id$bit}]
set valid_register [dict get $register_of valid]
foreach bit {1 2} {
  set register [lindex $id_register $bit]
  lappend change [list select_id$bit INV [list A qn:$register] {} [list $register]]
  lappend change [list select_id${bit}_n BUF [list A qn:$register] {} [list $register]]
}
lappend change [list valid INV [list A qn:$valid_register] {} [list $valid_register]]
lappend change [list valid_n INV {A valid} {}]

# Beat gating: every load of r_valid_q's complement moves to beat_valid's
# beat_valid_n = ~(r_valid_q & flag[r_id_q]), with the multiplexer's last level merged in: two NOR2 take the halves
# for r_id_q[2] low and high, each gated with r_valid_q, and a third joins them.
lappend change [list beat_valid_n NOR2 {A beat_low B beat_high} splice [list $valid_register]]
lappend change [list beat_low NOR2 {A gate_low_n B select_b0} {} [list $valid_register]]
lappend change [list beat_high NOR2 {A gate_high_n B select_b1} {} [list $valid_register]]
lappend change [list gate_low_n NAND2 {A valid B select_id2_n} {} [list $valid_register]]
lappend change [list gate_high_n NAND2 {A valid B select_id2} {} [list $valid_register]]
lappend change [list beat_valid INV {A beat_valid_n} {}]
lappend change [list stray NOR2 {A valid_n B beat_valid} {}]

# Flag of the beat's ID: two levels of inverting multiplexers on the flags' complements, by the R register
foreach pair {0 1} {
  lappend change [list select_b$pair AOI22 [list A1 select_a[expr {2 * $pair}] A2 select_id1_n \
    B1 select_a[expr {2 * $pair + 1}] B2 select_id1] {} [list beat_valid_n]]
}
foreach pair {0 1 2 3} {
  set half [expr {$pair >> 1}]
  if {$pair % 2 == 0} {
    lappend change [list select_id0_$half INV [list A qn:[lindex $id_register 0]] {} [list [lindex $id_register 0]]]
    lappend change [list select_id0_n$half BUF [list A qn:[lindex $id_register 0]] {} [list [lindex $id_register 0]]]
  }
  lappend change [list select_a$pair AOI22 [list A1 open_n[expr {2 * $pair}] A2 select_id0_n$half \
    B1 open_n[expr {2 * $pair + 1}] B2 select_id0_$half] {} $id_register]
}

# Burst-open flags
# D = ~reset & (open ? ~close : start), with close = r_valid_q & r_last_q & (r_id_q == slot). The slot's own flag
# stands in for the beat's flag, so the close path skips the multiplexer. As an AOI22 of the flag's complement and
# the start, and of (open | reset) and (close | reset).
for {set slot 0} {$slot < 8} {incr slot} {
  lappend change [list flag$slot FLOP [list D open_next$slot] {} [list select_a[expr {$slot >> 1}]]]
  lappend change [list open_next$slot AOI22 [list A1 open_n$slot A2 start_n$slot B1 open_reset$slot \
    B2 close$slot] [list flag$slot D]]
}

# Burst close or core reset of each slot: OAI21 of the two predecoded halves of the beat
foreach bit {0 1 2} {
  lappend change [list id$bit INV [list A qn:[lindex $id_register $bit]] {}]
  lappend change [list id${bit}_n INV [list A id$bit] {}]
}
lappend change [list last INV [list A qn:[dict get $register_of last]] {}]
lappend change [list last_beat NOR2 {A valid_n B last_n} {}]
lappend change [list last_n INV {A last} {}]
# The halves reach flags all over the miss engine, so each drives them through a spare buffer.
lappend change [list close_high_gate0 NAND2 {A last_beat B id2_n} {}]
lappend change [list close_high_gate1 NAND2 {A last_beat B id2} {}]
foreach low {0 1 2 3} {
  lappend change [list close_low_gate$low NAND2 [list A [expr {$low & 2 ? "id1" : "id1_n"}] \
    B [expr {$low & 1 ? "id0" : "id0_n"}]] {}]
}
foreach half {high_n0 high_n1 low_n0 low_n1 low_n2 low_n3} {
  lappend change [list close_$half BUF [list A close_[string map {_n _gate} $half]] {}]
}
for {set slot 0} {$slot < 8} {incr slot} {
  lappend change [list close$slot OAI21 [list A1 close_high_n[expr {$slot >> 2}] A2 close_low_n[expr {$slot & 3}] \
    B rst_n] {}]
  lappend change [list open_reset$slot NAND2 [list A open_n$slot B rst_n] {}]
}

# Burst start of each slot, in the cycle after its AR transfer
foreach bit {0 1 2} {
  lappend change [list issue$bit INV [list A qn:[dict get $register_of issue$bit]] {}]
  lappend change [list issue${bit}_n INV [list A issue$bit] {}]
}
lappend change [list fetch INV [list A qn:[dict get $register_of fetch]] {}]
lappend change [list fetch_n INV {A fetch} {}]
lappend change [list start_low0 NOR2 {A issue1 B issue0} {}]
lappend change [list start_low1 NOR2 {A issue1 B issue0_n} {}]
lappend change [list start_low2 NOR2 {A issue1_n B issue0} {}]
lappend change [list start_low3 NOR2 {A issue1_n B issue0_n} {}]
lappend change [list start_high0 NOR2 {A fetch_n B issue2} {}]
lappend change [list start_high1 NOR2 {A fetch_n B issue2_n} {}]
for {set slot 0} {$slot < 8} {incr slot} {
  lappend change [list start_n$slot NAND2 [list A start_high[expr {$slot >> 2}] B start_low[expr {$slot & 3}]] {}]
}

# STATUS[3]: D = ~core_reset & (status_q[3] & ~clear | stray)
foreach name {access_valid access_write address1} {
  lappend change [list $name INV [list A qn:[dict get $register_of $name]] {}]
}
set address_n [lmap bit {0 1 2 3 4 5 6 7} {string cat qn: "$regs.access_address_q\[$bit\]\$_SDFFE_PP0P_"}]
lappend change [list address_high_n0 NAND2 [list A [lindex $address_n 2] B [lindex $address_n 3]] {}]
lappend change [list address_high_n1 NAND2 [list A [lindex $address_n 4] B [lindex $address_n 5]] {}]
lappend change [list address_high_n2 NAND2 [list A [lindex $address_n 6] B [lindex $address_n 7]] {}]
lappend change [list access_even_n NAND2 [list A access_valid B [lindex $address_n 0]] {}]
lappend change [list access_low0 NOR2 {A address_high_n0 B address_high_n1} {}]
lappend change [list access_low1 NOR2 {A address_high_n2 B access_even_n} {}]
lappend change [list access_n NAND2 {A access_low0 B access_low1} {}]
lappend change [list access_read NOR2 {A access_n B access_write} {}]
lappend change [list access_read_n NAND2 {A access_read B rst_n} {}]
lappend change [list access_write_even NOR2 [list A access_n B qn:[dict get $register_of access_write]] {}]
lappend change [list clear_n NAND2 {A access_write_even B address1} {}]
lappend change [list clear OAI21 [list A1 clear_n A2 "qn:$regs.access_data_q\[3\]\$_SDFFE_PP0P_" B rst_n] {}]
lappend change [list stray_n NAND2 {A stray B rst_n} {}]
lappend change [list status_next OAI21 {A1 status3_n A2 clear B stray_n} [list flag_status D]]
lappend change [list flag_status FLOP {D status_next} {}]

# Read values: ID bits [1:0] flip on a read of register 0, and STATUS[3] joins bit 3 on a read of register 2
set response "$regs.response_data_q\[%d\]\$_SDFFE_PP0P_"
lappend change [list id_read NOR2 {A access_read_n B address1} {}]
lappend change [list status_read NOR2 [list A access_read_n B qn:[dict get $register_of address1]] {}]
lappend change [list status_read_n INV {A status_read} {}]
foreach bit {0 1} {
  lappend change [list response$bit XOR2 [list A d:[format $response $bit] B id_read] [list [format $response $bit] D]]
}
lappend change [list response3_old_n INV [list A d:[format $response 3]] {}]
lappend change [list response3 OAI21 {A1 status_read_n A2 status3_n B response3_old_n} [list [format $response 3] D]]

foreach {name flop} {open_n0 flag0 open_n1 flag1 open_n2 flag2 open_n3 flag3 open_n4 flag4 open_n5 flag5 open_n6 flag6
    open_n7 flag7 status3_n flag_status} {
  dict set flag_output $name $flop
}

# Register and net look-ups
proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no register $name in the database"
  }
  return $inst
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "metal_eco: net [$net getName] has no driving cell"
}

# Nets that carry a net's signal through buffers and inverters, each with its polarity against it
proc equivalents {net} {
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry from polarity
    foreach iterm [$from getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUFx|HB|INVx)} $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] [expr {[string match INVx* $master] ? 1 - $polarity : $polarity}]]
          lappend found $entry
          lappend queue $entry
        }
      }
    }
  }
  return $found
}

proc same_polarity {net polarity} {
  lmap entry [equivalents $net] {
    if {[lindex $entry 1] != $polarity} continue
    lindex $entry 0
  }
}

# Reset's complement: the QN net of core_reset and every buffered copy of it
set reset_nets [same_polarity [[[register "core_reset\$_DFF_P_"] findITerm QN] getNet] 0]

set signals {}

proc input_nets {token} {
  global signals reset_nets
  if {$token eq "rst_n"} {
    return $reset_nets
  }
  if {[dict exists $signals $token]} {
    return [dict get $signals $token]
  }
  if {[regexp {^(qn|d):(.*)$} $token -> kind name]} {
    set net [[[register $name] findITerm [expr {$kind eq "qn" ? "QN" : "D"}]] getNet]
    if {$net eq "NULL"} {
      error "metal_eco: $token has no net"
    }
    return [list $net]
  }
  return {}
}

# Loads of r_valid_q's complement that take the gated beat: all but scan inputs
set valid_net [[[register $valid_register] findITerm QN] getNet]
set splice_loads {}
foreach iterm [$valid_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend splice_loads $iterm
  }
}
note "splice: [llength $splice_loads] loads of [$valid_net getName] move to beat_valid_n"

# Collect the free spares of each type
set spare_type {nand NAND2 nor NOR2 inv INV aoi22 AOI22 oai21 OAI21 xor2 XOR2 buf BUF flop FLOP}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(flop|nand|nor|inv|aoi22|oai21|xor2|buf)\d?$} [$inst getName] -> group kind] || ![dict exists $spare_type $kind]} {
    continue
  }
  if {$kind eq "flop"} {
    set used [expr {![string match *_tie_lo [[[$inst findITerm D] getNet] getName]]}]
  } else {
    set used [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
  }
  if {!$used} {
    dict lappend free [dict get $spare_type $kind] $inst
  }
}
dict for {type insts} $free {
  note "pool: [llength $insts] free $type"
}

# Points that each gate joins: the drivers of existing input nets, the pins it drives, and its new neighbours
set consumers {}
foreach row $change {
  lassign $row name cell inputs target
  dict for {pin token} $inputs {
    dict lappend consumers $token $name
  }
}
foreach row $change {
  lassign $row name cell inputs target near
  # Registers and gates that a row names as near weigh as much as four other points
  set fixed {}
  set linked {}
  foreach other $near {
    if {[string match *$* $other]} {
      lappend fixed {*}[lrepeat 4 [center [register $other]]]
    } else {
      lappend linked {*}[lrepeat 4 $other]
    }
  }
  dict for {pin token} $inputs {
    set nets [input_nets $token]
    if {$token eq "rst_n"} {
      continue
    } elseif {[llength $nets]} {
      lappend fixed [driver_place [lindex $nets 0]]
    } elseif {$token ne ""} {
      lappend linked $token
    }
  }
  if {$target eq "splice"} {
    foreach iterm $splice_loads {
      lappend fixed [center [$iterm getInst]]
    }
  } elseif {[llength $target] && ![string match flag* [lindex $target 0]]} {
    lappend fixed [center [register [lindex $target 0]]]
  } elseif {[llength $target]} {
    lappend linked [lindex $target 0]
  }
  if {[dict exists $consumers $name]} {
    lappend linked {*}[dict get $consumers $name]
  }
  foreach {output flop} [dict get $flag_output] {
    if {$flop eq $name && [dict exists $consumers $output]} {
      lappend linked {*}[dict get $consumers $output]
    }
  }
  dict set fixed_points $name $fixed
  dict set links $name $linked
  dict set cell_of $name $cell
}

# Nearest free spare of a type to a point
proc take_spare {type x y} {
  global free
  set best ""
  set best_distance 1e30
  foreach inst [dict get $free $type] {
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free $type spare left"
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  return $best
}

proc anchor {name} {
  global fixed_points links spare_of
  set points [dict get $fixed_points $name]
  foreach other [dict get $links $name] {
    if {[dict exists $spare_of $other]} {
      lappend points [center [dict get $spare_of $other]]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] [llength $points]
}

# Choose spares: first outward from the fixed points, then again with every neighbour placed
set spare_of {}
set waiting [lmap row $change {lindex $row 0}]
while {[llength $waiting]} {
  set progress 0
  foreach name $waiting {
    set point [anchor $name]
    if {[llength $point]} {
      dict set spare_of $name [take_spare [dict get $cell_of $name] {*}[lrange $point 0 1]]
      set waiting [lsearch -all -inline -not -exact $waiting $name]
      set progress 1
      break
    }
  }
  if {!$progress} {
    error "metal_eco: gates $waiting join nothing placed"
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach row $change {
    set name [lindex $row 0]
    set type [dict get $cell_of $name]
    dict lappend free $type [dict get $spare_of $name]
    dict unset spare_of $name
    dict set spare_of $name [take_spare $type {*}[lrange [anchor $name] 0 1]]
  }
}

# Improve the choice by moves and swaps that shorten the wires, the beat's path weighted four times
# Each net is measured by the half perimeter of its pins: the new gates at their spares and the fixed pins of the
# 1.2 netlist. Length beyond long_net counts three times, because a spare's x1 drive breaks the slew limit of the
# slow corner on a net much longer than that.
set long_net 50.0
proc net_key {token} {
  global flag_output cell_of
  if {[dict exists $flag_output $token]} {
    return sig:[dict get $flag_output $token]
  }
  if {[dict exists $cell_of $token]} {
    return sig:$token
  }
  return ext:$token
}
set critical_rows {select_* beat_valid_n beat_low beat_high gate_* valid flag[0-7]}
set critical_registers [concat $id_register [list $valid_register]]
set net_fixed {}
set net_gates {}
foreach row $change {
  lassign $row name cell inputs target
  dict lappend net_gates sig:$name $name
  dict for {pin token} $inputs {
    set key [net_key $token]
    dict lappend net_gates $key $name
    if {[string match ext:* $key] && $token ne "rst_n" && ![dict exists $net_fixed $key]} {
      dict set net_fixed $key [list [driver_place [lindex [input_nets $token] 0]]]
    }
  }
  if {$target eq "splice"} {
    dict set net_fixed sig:$name [lmap iterm $splice_loads {center [$iterm getInst]}]
  } elseif {[llength $target] && ![string match flag* [lindex $target 0]]} {
    dict set net_fixed sig:$name [list [center [register [lindex $target 0]]]]
  } elseif {[llength $target]} {
    dict lappend net_gates sig:$name [lindex $target 0]
  }
}
set net_weight {}
dict for {key gates} $net_gates {
  set weight 1
  foreach pattern $critical_rows {
    if {[string match sig:$pattern $key]} {
      set weight 4
    }
  }
  foreach register $critical_registers {
    if {[string match "ext:qn:$register" $key]} {
      set weight 4
    }
  }
  dict set net_weight $key $weight
  foreach gate [lsort -unique $gates] {
    dict lappend nets_of $gate $key
  }
}
dict for {key gates} $net_gates {
  dict set net_gates $key [lsort -unique $gates]
}
foreach type [dict keys $free] {
  foreach inst [dict get $free $type] {
    dict set place_of $inst [center $inst]
  }
}
dict for {name inst} $spare_of {
  dict set place_of $inst [center $inst]
}

proc net_cost {key} {
  global net_fixed net_gates net_weight spare_of place_of
  set points [expr {[dict exists $net_fixed $key] ? [dict get $net_fixed $key] : {}}]
  foreach gate [dict get $net_gates $key] {
    lappend points [dict get $place_of [dict get $spare_of $gate]]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}]
  expr {[dict get $net_weight $key] * ($length + 2.0 * max(0.0, $length - $::long_net))}
}

proc gate_cost {gates} {
  global nets_of
  set keys {}
  foreach gate $gates {
    lappend keys {*}[dict get $nets_of $gate]
  }
  set cost 0.0
  foreach key [lsort -unique $keys] {
    set cost [expr {$cost + [net_cost $key]}]
  }
  return $cost
}

proc total_cost {} {
  global net_gates
  set cost 0.0
  foreach key [dict keys $net_gates] {
    set cost [expr {$cost + [net_cost $key]}]
  }
  return $cost
}

set reach 60.0
note [format "placement: weighted wire %.0f um after the nearest-spare pass" [total_cost]]
for {set round 0} {$round < 4} {incr round} {
  set gain 0.0
  foreach row $change {
    set name [lindex $row 0]
    set type [dict get $cell_of $name]
    set current [dict get $spare_of $name]
    lassign [dict get $place_of $current] x y
    set best_cost [gate_cost [list $name]]
    set best_move {}
    # Move to a free spare nearby
    foreach inst [dict get $free $type] {
      lassign [dict get $place_of $inst] spare_x spare_y
      if {abs($spare_x - $x) + abs($spare_y - $y) > $reach} {
        continue
      }
      dict set spare_of $name $inst
      set cost [gate_cost [list $name]]
      if {$cost < $best_cost - 0.01} {
        set best_cost $cost
        set best_move [list move $inst]
      }
    }
    dict set spare_of $name $current
    # Swap with another gate of the type
    foreach other $change {
      set other [lindex $other 0]
      if {$other eq $name || [dict get $cell_of $other] ne $type} {
        continue
      }
      set other_inst [dict get $spare_of $other]
      set before [gate_cost [list $name $other]]
      dict set spare_of $name $other_inst
      dict set spare_of $other $current
      set after [gate_cost [list $name $other]]
      dict set spare_of $name $current
      dict set spare_of $other $other_inst
      if {$after < $before - 0.01 && $before - $after > [gate_cost [list $name]] - $best_cost} {
        set best_move [list swap $other]
        set best_cost [expr {[gate_cost [list $name]] - ($before - $after)}]
      }
    }
    if {[llength $best_move]} {
      lassign $best_move kind what
      if {$kind eq "move"} {
        dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $what]
        dict lappend free $type $current
        dict set spare_of $name $what
      } else {
        dict set spare_of $name [dict get $spare_of $what]
        dict set spare_of $what $current
      }
      set gain 1
    }
  }
  note [format "placement: weighted wire %.0f um after round %d" [total_cost] [expr {$round + 1}]]
  if {!$gain} {
    break
  }
}

# Start the incremental global route before the netlist changes
global_route -start_incremental

# Note each touched net, so that only those are routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

proc attach {iterm net} {
  detach $iterm
  $iterm connect $net
  touch $net
}

proc nearest_net {nets x y} {
  set best [lindex $nets 0]
  set best_distance 1e30
  foreach net $nets {
    lassign [driver_place $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Untie the spares taken and give each gate its output net
# Tie nets stay dont_touch once their loads are off: only the spares themselves are cleared.
set tie_nets {}
foreach row $change {
  lassign $row name cell inputs target
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
      dict set tie_nets [$net getName] $net
    }
  }
  if {$cell eq "FLOP"} {
    dict set signals $name [list [[$inst findITerm QN] getNet]]
  } else {
    set net [odb::dbNet_create $block "eco_$name"]
    [$inst findITerm Y] connect $net
    touch $net
    dict set signals $name [list $net]
  }
}
dict for {output flop} $flag_output {
  dict set signals $output [dict get $signals $flop]
}

# Connect the inputs, nearest copy first where a signal has several
foreach row $change {
  lassign $row name cell inputs target
  set inst [dict get $spare_of $name]
  lassign [center $inst] x y
  dict for {pin token} $inputs {
    set nets [input_nets $token]
    if {![llength $nets]} {
      set nets [dict get $signals $token]
    }
    attach [$inst findITerm $pin] [nearest_net $nets $x $y]
  }
}

# Drive the changed register inputs and the spliced loads
foreach row $change {
  lassign $row name cell inputs target
  set net [lindex [dict get $signals $name] 0]
  if {$target eq "splice"} {
    foreach iterm $splice_loads {
      attach $iterm $net
    }
  } elseif {[llength $target]} {
    lassign $target flop pin
    set inst [expr {[string match flag* $flop] ? [dict get $spare_of $flop] : [register $flop]}]
    attach [$inst findITerm $pin] $net
  }
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# Report the spares taken
note ""
note [format "%-18s %-6s %-22s %16s %9s %9s" function cell spare location "to nets" farthest]
set total 0.0
foreach row $change {
  lassign $row name cell inputs target
  set inst [dict get $spare_of $name]
  lassign [center $inst] x y
  set far 0.0
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [center [$other getInst]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      set far [expr {max($far, $distance)}]
      set sum [expr {$sum + $distance}]
      incr count
    }
  }
  set mean [expr {$count ? $sum / $count : 0.0}]
  set total [expr {$total + $mean}]
  note [format "%-18s %-6s %-22s %7.2f,%7.2f %8.1f %8.1f" $name $cell [$inst getName] $x $y $mean $far]
}
note [format "spares: %d taken, mean distance %.1f um" [llength $change] [expr {$total / [llength $change]}]]

# Route the touched nets again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "rerouted: [dict size $touched] nets"
foreach name [lsort [dict keys $touched]] {
  note "  $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1

# Check the routes; antenna repair would add diodes, so a violation stops the stage
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antenna.rpt]
set faults [check_wiring]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt
set handle [open $::env(REPORTS_DIR)/metal_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
note "route: $antennas antenna violations, $faults wiring faults, $markers router violations"

# Write the changed layout
write_db $results/spc.odb
write_def $results/spc.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/spc.v

# Time the result at both corners on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/spc.spef
read_spef -corner ss $results/spc.spef
read_spef -corner ff $results/spc.spef
report_corners $::env(REPORTS_DIR)/metal_eco_timing.rpt after
foreach scene [sta::scenes] {
  note [format "timing: %s worst setup slack %.1f ps, worst hold slack %.1f ps" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report
if {$antennas || $faults || $markers} {
  error "metal_eco: the changed layout is not clean"
}
