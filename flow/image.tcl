# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
foreach vt $ASAP7_USE_VT {
  set tag [string map {VT ""} $vt]
  read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Choose what to draw
# The placement picture leaves out the supply nets. The final picture leaves out the signal wires, the fillers and
# every layer below M8, so the cells show under the top straps.
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "placement"}]
set options {}
switch $view {
  placement {
    lappend options {Nets/Power false} {Nets/Ground false}
  }
  straps {
    lappend options {Nets/Signal false} {Nets/Clock false} {{Instances/Physical/Fill cell} false}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
      lappend options [list Layers/$layer false]
    }
  }
  default {
    error "image: no view named $view"
  }
}

# Draw it
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.4}] {*}$arguments \
  $::env(IMAGE_FILE)
