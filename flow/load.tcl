# Design set-up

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

# Read the slow corner, or the corners that a stage names
# The platform's lists leave out the later copy of the RVT SIMPLE library at FF, so the dates are held to 2021
# and 2022 here too.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}[lmap corner $corners {dict get {slow ss fast ff} $corner}]
}
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  set macros [expr {$corner eq "slow" ? $::env(ADDITIONAL_LIBS) : $::env(ADDITIONAL_LIBS_FAST)}]
  set option [expr {[llength $corners] > 1 ? [list -corner [dict get {slow ss fast ff} $corner]] : {}}]
  foreach vt $ASAP7_USE_VT {
    foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
      read_liberty {*}$option $lib
    }
  }
  foreach lib $macros {
    read_liberty {*}$option $lib
  }
}

# Keep cells the flow must not use out of every step
set_dont_use $DONT_USE_CELLS
