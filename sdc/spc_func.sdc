# Functional mode

set spc_clk_period 1111
set spc_ring_clk_period 5000

# Hold scan off
set spc_scan_en 0

source [file join [file dirname [info script]] spc_common.sdc]
