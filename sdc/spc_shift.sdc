# Scan shift mode

set spc_clk_period 10000
set spc_ring_clk_period 10000

# Hold scan on
set spc_scan_en 1

source [file join [file dirname [info script]] spc_common.sdc]
