# Timing summary by corner

# Append the worst and total negative slack of setup and hold at each loaded corner, in ps
proc report_corners {file stage} {
  set out [open $file a]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $stage [$scene name] {*}$figures]
    puts $line
    puts $out $line
  }
  close $out
}

# Print the SLVT share of the standard cells, fillers and taps aside
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT %d of %d standard cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
