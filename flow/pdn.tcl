# Power grid

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/3_scan_swap.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5 to M9, with M8 and M9 for power alone
# Each M8 strap lies over an M6 strap of its own net, since both run east to west, so the M7 straps join the two at
# every crossing. M8 carries no signal, so that costs no track, and the M7 straps take about an eighth of M7's.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset [expr {$PDN_M5_PITCH / 4}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 4}]
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -pitch $PDN_M6_PITCH -offset [expr {$PDN_M6_PITCH / 4}]
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -pitch $PDN_M9_PITCH -offset [expr {$PDN_M9_PITCH / 4}]

# Join the layers
# Without these cut pitches the V6 arrays break the kit's cut spacing, and the V8 arrays in the GDS differ from the
# database's.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each tag memory dense M5 straps over its M4 supply pins
# A tag memory draws about 3.9 mA on 88 um2, ten times the current density of a data memory. The halo stays under
# half the gap between stacked tags, because overlapping halos cut the bottom ground pin's straps.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeram7_64x28} -orient {R0 MY} -halo $PDN_TAG_HALO
add_pdn_stripe -grid tags -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_TAG_M5_PITCH -offset [expr {$PDN_TAG_M5_PITCH / 2}]
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

# Give each data and header memory M5 straps over its M4 supply pins
# The grid's halo stays inside the rows' cut, so the straps still reach the first rail beside a memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x.*} -orient {R0 MY} \
  -halo [expr {$MACRO_HALO / 2}]
add_pdn_stripe -grid memories -layer M5 -width $PDN_M5_WIDTH -pitch $PDN_MACRO_M5_PITCH \
  -offset [expr {$PDN_MACRO_M5_PITCH / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/4_pdn.odb
