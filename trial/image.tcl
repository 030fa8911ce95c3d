# Trial top level picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $CELL_VTS {
  read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $::env(TRIAL_VIEWS)/$BLOCK.lef
read_def $::env(IMAGE_DEF)

# Draw the registers, the signal wires and the M9 straps over the instances' outlines
# The rails and the M7 and M8 straps are left out, because at this size they would hide the wires to the pins.
set options {}
foreach layer {M1 V1 M2 V2 M7 V7 M8 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$options $::env(IMAGE_FILE)
