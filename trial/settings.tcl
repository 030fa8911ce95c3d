# Trial top level settings

# Kit
set PLACE_SITE asap7sc7p5t
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set CELL_VTS {R L SL}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Floorplan
# The instances sit side by side, R0, with the second one a whole number of M9 pitches east of the first, so that
# one top grid lines up with the supply pins of both. Their origins stay on multiples of 0.432 um in x and 2.16 um in y,
# so that the block's pins sit on the top's M4 and M5 tracks and its edges on the site and row grid. Off the
# tracks, the router finds no way into any pin.
set BLOCK spc
set INSTANCES {spc_0 spc_1}
set CHANNEL 17.28
set CORE_MARGIN 1.08
set ROW_HALO 1.08

# Registers stand this far outside the block edge, beyond the row halo
set REGISTER_OFFSET 1.5

# Power grid
# The M9 straps take the pitch of the block's supply pins, 1.6 um wide and each net every 21.6 um, and the offset
# of its westmost ground pin.
set RAIL_WIDTH 0.018
set M7_WIDTH 0.544
# At this M8 pitch each channel north and south of the instances holds straps of both nets.
set M8_WIDTH 1.6
set M8_PITCH 5.4
set M8_OFFSET 1.35
set M9_WIDTH 1.6
set M9_PITCH 21.6

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLOCK_LAYER M4

# Clock tree
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
