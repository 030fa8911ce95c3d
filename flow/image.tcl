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

# Leave out the supply nets, so the placement shows
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
