# Functional mode

# Core period in ps
# The 900 MHz part runs at 1111 ps. A build or sign-off run of another speed grade sets CLK_PERIOD_PS in the
# environment (1000 for the 1.0 GHz grade, 909 for the 1.1 GHz grade).
set spc_clk_period 1111
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set spc_clk_period $::env(CLK_PERIOD_PS)
}
set spc_ring_clk_period 5000

# Hold scan off
set spc_scan_en 0

source [file join [file dirname [info script]] spc_common.sdc]
