# Trial set-up

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# Read the technology, the cells and the block's abstract
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $CELL_VTS {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $::env(TRIAL_VIEWS)/$BLOCK.lef

# Read the cells and the block's timing model of one corner
# The dates are held to 2021 and 2022, because the platform's later RVT SIMPLE copy at FF is left out of its lists.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(TRIAL_VIEWS)/${BLOCK}_$corner.lib
set_dont_use $DONT_USE_CELLS
