# Trial timing at one corner

source [file join [file dirname [info script]] load.tcl]
set results $::env(TRIAL_RESULTS)
read_db $results/5_route.odb
read_sdc $::env(TRIAL_TOP)/spc_trial_top_$corner.sdc
read_spef $results/5_route.spef

# Write the setup and hold slack at every timed signal pin of the instances
# A pin's slack is that of the worst path through it, from the top's register through the model's arc or back.
set pins [open $::env(TRIAL_TOP)/pins.csv]
gets $pins
set out [open $results/timing_$corner.csv w]
puts $out "instance,pin,group,direction,setup_ps,hold_ps"
set worst [dict create]
while {[gets $pins line] >= 0} {
  lassign [split $line ,] instance name direction group clock timed
  if {!$timed || $group eq "clock"} {
    continue
  }
  set pin $instance/$name
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  puts $out [join [list $instance $name $group $direction $setup $hold] ,]
  foreach check {setup hold} slack [list $setup $hold] {
    set key [list $group $direction $check]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
      dict set worst $key [list $pin $slack]
    }
  }
}
close $pins
close $out
puts "trial timing: $corner slack of every timed pin in $results/timing_$corner.csv"

# Report the worst path of each port group, direction and check
set report $results/timing_$corner.rpt
set handle [open $report w]
puts $handle "Trial top level, $corner: worst path of each port group, direction and check"
close $handle
dict for {key value} $worst {
  lassign $key group direction check
  lassign $value pin slack
  set handle [open $report a]
  puts $handle "\n$group $direction $check: $pin [format %.2f $slack] ps"
  close $handle
  set delay [dict get {setup max hold min} $check]
  report_checks -through [get_pins $pin] -path_delay $delay -format full_clock_expanded -digits 2 >> $report
}

# Write the clock arrival at each instance's clock pin and at the top's registers
set out [open $results/clock_$corner.csv w]
puts $out "clock,instance,pin_ps,register_min_ps,register_max_ps,register_mean_ps"
foreach clock {clk ring_clk} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $BLOCK} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  foreach name $INSTANCES {
    set entry [get_property [get_pins $name/$clock] arrival_max_rise]
    puts $out [join [list $clock $name $entry [tcl::mathfunc::min {*}$registers] \
      [tcl::mathfunc::max {*}$registers] $mean] ,]
    puts [format "trial timing: %s %s at %s %.1f ps, at the registers %.1f ps on average, %.1f ps later" \
      $corner $clock $name $entry $mean [expr {$mean - $entry}]]
  }
}
close $out
