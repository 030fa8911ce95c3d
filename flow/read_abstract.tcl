# Abstract and timing model read-back

# Read the kit's technology and the block's abstract, as the top level reads them
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(BLOCK)]
if {$master eq "NULL"} {
  error "read abstract: $::env(ABSTRACT_LEF) has no macro $::env(BLOCK)"
}

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}
}

set out [open $::env(ABSTRACT_TABLE) w]
puts $out "record,name,detail,layer,x_min,y_min,x_max,y_max"

# Write the routing layers in order
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out [join [list layer [$layer getName] [$layer getRoutingLevel] {} 0 0 0 0] ,]
  }
}

# Write the outline, the pin shapes and the obstructions
puts $out [join [list size [$master getName] [$master getType] {} 0 0 \
  [format %.3f [expr {double([$master getWidth]) / $dbu}]] [format %.3f [expr {double([$master getHeight]) / $dbu}]]] ,]
foreach mterm [$master getMTerms] {
  set detail "[$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [join [list pin "\"[$mterm getName]\"" $detail [[$box getTechLayer] getName] {*}[microns $box]] ,]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [join [list obstruction {} {} [[$box getTechLayer] getName] {*}[microns $box]] ,]
}

# Read every timing model and write the pins that the timer took from it
# Reading a model overwrites the abstract's pin directions with the model's, so the abstract is written first.
foreach model $::env(TIMING_MODELS) {
  read_liberty $model
}
foreach library [get_libs *] {
  foreach pin [get_lib_pins -quiet [get_name $library]/$::env(BLOCK)/*] {
    puts $out [join [list model "\"[get_full_name $pin]\"" [get_property $pin direction] [get_name $library] 0 0 0 0] ,]
  }
}
close $out
puts "read abstract: wrote $::env(ABSTRACT_TABLE)"
