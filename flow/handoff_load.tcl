# Hand-off set-up for one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# Read the technology, cells and memories
read_lef $::env(TECH_LEF)
foreach vt $ASAP7_USE_VT {
  set tag [string map {VT ""} $vt]
  read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Silence the warning about timing groups on output pins, which every SIMPLE library of the kit gives
suppress_message STA 1212

# Read the cells and macros of this corner alone
# The dates are held to 2021 and 2022, as in the layout stages, because the platform's later RVT SIMPLE copy at FF
# is left out of its own lists. A session may give edited copies of some libraries in VIEW_LIB_DIR, under the
# platform's names.
set view_corner $::env(VIEW_CORNER)
set view_tag [dict get {slow SS typical TT fast FF} $view_corner]
foreach vt $ASAP7_USE_VT {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${view_tag}_nldm_2\[12\]*.lib*]] {
    if {[info exists ::env(VIEW_LIB_DIR)]} {
      set copy [file join $::env(VIEW_LIB_DIR) [regsub {\.gz$} [file tail $lib] {}]]
      if {[file exists $copy]} {
        set lib $copy
      }
    }
    read_liberty $lib
  }
}
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}

# Parasitics of the layout
# The kit has one set of RC rules, so the hand-off extraction serves every corner.
set view_spef spc.spef
