# Power grid

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/3_scan_swap.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2, straps on M5 and M6, and M8 and M9 for power alone
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset [expr {$PDN_M5_PITCH / 4}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 4}]

# Lay each M8 strap over an M6 strap of its own net, since both run east to west
set m6_offset [expr {$PDN_M6_PITCH / 4}]
set m8_offset [expr {$m6_offset + ($PDN_M6_WIDTH - $PDN_M8_WIDTH) / 2}]
set m8_spacing [expr {1.5 * $PDN_M6_PITCH - $PDN_M8_WIDTH}]
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -pitch $PDN_M8_PITCH -spacing $m8_spacing -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -pitch $PDN_M9_PITCH -offset [expr {$PDN_M9_PITCH / 4}]

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join M6 to M8 by single via stacks with short M7 landings
# A stack along the whole strap would leave a bar on M7 that cuts every vertical signal track, so the stacks are
# split at a pitch. The default via arrays also break the kit's cut spacing on V6 and above.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08} -split_cuts [list M7 $PDN_M7_LANDING_PITCH]

# Give each memory M5 straps over its M4 supply pins
# The grid's halo stays inside the rows' cut, so the straps still reach the first rail beside a memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -orient {R0 MY} \
  -halo [expr {$MACRO_HALO / 2}]
add_pdn_stripe -grid memories -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_MACRO_M5_PITCH \
  -offset [expr {$PDN_MACRO_M5_PITCH / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/4_pdn.odb
