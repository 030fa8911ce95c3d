# Flow settings

# Platform
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
# Synthesis maps to RVT and LVT; repairs may take SLVT cells, whose share the specification caps at 28%.
set ASAP7_USE_VT {RVT LVT SLVT}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Floorplan
set CORE_UTILIZATION 53
set DIE_ASPECT_RATIO 1.5
# Outline frozen with the RTL: 53% of the cells and macros gave 573 rows by 4298 sites
set CORE_ROWS 573
set CORE_SITES 4298
set CORE_MARGIN 2.16
set FILL_STRIP_HEIGHT 18
# The header macro stands at the west end of the data row (row) or in the south band (south)
set HEADER_PLACEMENT row
set HEADER_CHANNEL_WIDTH 10
set BANK_CHANNEL_WIDTH 10
set OUTPUT_COLUMN_WIDTH 20
set TAG_CHANNEL_WIDTH 10

# Macro keep-outs
# Abutting macro backs keep the M4 spacing of wide metal between their obstructions.
set MACRO_BACK_GAP 0.072
set MACRO_HALO_PIN_SIDE 2.0
set MACRO_HALO 1.0

# Taps
set TAP_DISTANCE 25

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M5

# Power grid
# At this M7 pitch every tag memory, 14.6 um wide, has a strap of each net over it.
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_PITCH 5.4
set PDN_M6_WIDTH 0.288
set PDN_M6_PITCH 5.4
set PDN_M7_WIDTH 0.544
set PDN_M7_PITCH 10.8
set PDN_M7_OFFSET 5.4
set PDN_M8_WIDTH 1.6
set PDN_M9_WIDTH 1.6
set PDN_M9_PITCH 21.6
set PDN_MACRO_M5_PITCH 3.6
set PDN_TAG_M5_PITCH 1.8
set PDN_TAG_HALO 0.2

# Scan
set SCAN_CHAINS 16
set SCAN_RING_CHAIN 15
set SCAN_EN_FANOUT 32
# When the chains are ordered on the built tree, a link to another clock gate costs as much as this much wire (um),
# and a link to a later clock this much for each ps.
set SCAN_GATE_DISTANCE 20
set SCAN_LATE_DISTANCE 4

# Placement
set PLACE_DENSITY 0.62
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7

# Global route
set ROUTING_LAYER_ADJUSTMENT 0.25
# Pin corridors: the abstract's corridor reaches 0.156 um in from the edge (an 0.084 um pin and 0.072 um of
# clearance); the band that keeps other nets out of it blocks the layers beside each edge's pin layer.
set PIN_BAND_DEPTH 0.2
set PIN_BAND_LAYERS_V {M4 M6}
set PIN_BAND_LAYERS_H {M3 M5}

# Clock tree
# The trunk runs from the clk pin to the centroid of the far half of the sinks on M6 and M7, and the tree
# builder works below its tap. The kit's width table on M6 and M7 has no double width (0.032, then 0.16 um),
# and the router tapered a double-width rule to the default width on every segment, so the trunk takes the
# next legal width at the spacing of wide metal.
set CLOCK_TRUNK 1
set CLOCK_TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_TRUNK_BUFFER_DISTANCE 250
set CLOCK_TRUNK_LAYERS M6-M7
set CLOCK_TRUNK_WIDTH {M6:M7 0.16}
set CLOCK_TRUNK_SPACING {M6:M7 0.072}
set CLOCK_TRUNK_ROW_LENGTH 20
set CLOCK_WIRE_LAYER M5
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_MAX_SKEW 50
set MACRO_CLOCK_BUFFER BUFx6f_ASAP7_75t_SL
# Each SRAM clock pin has a gate of its own, which takes the place of the last buffer of its chain
set MACRO_CLOCK_GATE ICGx4_ASAP7_75t_SL
# The gate's delay into one SRAM pin at SS, against 22 ps for a chain buffer
set MACRO_CLOCK_GATE_PS 48
set MACRO_CLOCK_STAGE_PS 22
set MACRO_CLOCK_PS_PER_UM 0.3

# Timing repair
set SETUP_MARGIN 10
set HOLD_MARGIN 10
# The platform bars the xp cells, the hold buffers (HB) among them. Hold repair alone may use the RVT ones: HB4
# gives about 2.6 times the delay of a BUFx2 for 1.4 times its area, so the repair needs fewer cells.
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# After the repair at global route, a hold cell on a path with under this much setup slack (ps) is taken out when
# hold stays this much above the margin without it.
set HOLD_TRIM_SETUP 100
set HOLD_TRIM_GUARD 5
# The routed ECO repairs hold below this margin (ps), which covers the 6 ps by which its session, with both corners
# loaded, read an input's hold at FF better than sign-off, and setup below its own margin, which covers the 4.3 ps
# by which it read the worst port path at SS better than sign-off on the first 0.909 ns layout
set HOLD_ECO_MARGIN 7
set SETUP_ECO_MARGIN 8
# Rounds of the routed ECO, each routed and extracted; the last only checks
set ECO_ROUNDS 3

# Routing
set ANTENNA_RATIO_MARGIN 10

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells
# Each group holds these cells, named spare_<group>_<cell>; the tie cells drive every input, high for the cells
# listed, low for the rest and for the flops' D.
set SPARE_CELLS {flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx1 inv1 INVx1 aoi22 AOI22x1 oai21 OAI21x1 xor2 XOR2x2 buf BUFx2 tielo TIELOx1 tiehi TIEHIx1}
set SPARE_VT R
set SPARE_TIE_HIGH {nand0 nand1 oai21}
set SPARE_GRID 22
set SPARE_REACH 30
# The stage places groups until every register lies this close, because placement still moves the registers
set SPARE_PLACE_REACH 24
set SPARE_MAX_GROUPS 80

# Derivative
# A derivative's own settings file, named by FLOW_SETTINGS, is read last and sets again only what differs.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
