Shader program cache: integration notes
=======================================

The shader program cache (``spc``) is a hardened block of 238.572 x 159.030 um
(frozen with the RTL) that sits between the command parser and the shader
dispatcher of one graphics front end. The GPU has two front ends, so you place
two instances, each with its own handle, dispatch, retire, AXI, upload and ring
connections and its own ``ring_node_id``. The ports and their behaviour are
defined in *Shader program cache: interface*. The outline is derived in
*Shader program cache: specification*, section Floorplan, and is frozen with
the RTL at 238.572 x 159.030 um (37,940 um2).

Place both instances ``R0``. A mirrored instance moves the clock entry to the
southeast corner and swaps the handle and dispatch sides, which the pin plan
below does not allow for. Each instance needs its own clock from its front
end's spine at the southwest corner, its own supply connection on its M9 straps
and its own ``ring_node_id``.

Put each instance's origin on a multiple of 0.432 um in x and 2.16 um in y.
The block's pins sit on its own M4 and M5 tracks (0.048 um pitch), and an
origin off that grid puts them between the top's tracks, where the router finds
no access point to any of them. The grid above also keeps the outline on the
top's site and row grid. Two instances that share one M9 grid must stand a
multiple of 21.6 um apart in x, the pitch of each supply net's straps. The
project's trial top level (run record *Trial top level*) places them at
(17.28, 17.28) and (276.48, 17.28) um.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``. The build folder is not committed.

============ ====================== ==================================================
View         File                   Notes
============ ====================== ==================================================
GDS          ``spc.gds``            Merged with the SRAM macros' layout
LEF          ``spc.lef``            Abstract with pins, obstructions and M9 supply pins
Liberty      ``spc_ss.lib``         SS, 0.63 V, 100 C
Liberty      ``spc_tt.lib``         TT, 0.70 V, 25 C
Liberty      ``spc_ff.lib``         FF, 0.77 V, 0 C
Netlist      ``spc.v``              Final netlist, scan chains included
SPEF         ``spc.spef``           Parasitics of the final layout, coupling
                                    included, for SS, TT and FF
SDC          ``spc_func_ss.sdc``    Plain constraints of each mode (``func``,
             and the other five     ``shift``) and corner (``ss``, ``tt``, ``ff``)
============ ====================== ==================================================

ASAP7 has one set of RC rules, so one extraction serves all three corners and
there is no separate minimum or maximum SPEF. ``spc.spef`` is extracted from
the final layout's DEF with OpenROAD's extractor, the kit's rules
(``rcx_patterns.rules``) and the via resistances of the platform's RC settings.
On the layout of release 1.4 it holds 56,053 nets with 983,993 coupling
capacitors (run record *Speed grade 1.1 GHz* gives its size and checksum).
Apart from its date line it is the same file as the sign-off run's extraction
of the layout. The timing models, the arrivals in the constraints and the
read-back below all come from it. The layout stages keep their own quicker
extraction, a star of each net without coupling, which is not handed off
because the clock arrives 22 to 25 ps earlier on it (run record *Hand-off
constraints*).

The views in ``handoff/`` are those of release 1.4. Its layout holds a pool
of 54 spare-cell groups for metal-only changes, as release 1.2 did. Their 108
spare flops are scan flops on ``clk`` and in the scan chains, and the rest of
each group is tied and has open outputs, so the pool changes none of the
ports, pins or views' conventions.

Current views
~~~~~~~~~~~~~

Release 1.4 adds the 1.1 GHz speed grade on new base layers built for
0.909 ns, with the RTL, function and ``ID`` of release 1.3 (run record *Speed
grade 1.1 GHz*). Its footprint is still that of release 1.2.1: the outline,
the pins and their order, the ``clk`` entry, the M9 supply straps and the
abstract are the same, and ``make check-footprint`` holds them so. Keep your
floorplan and your routing to the block. Everything under the abstract is
new, though, so take the whole view set of release 1.4 (GDS, netlist,
parasitics, SDC, LEF, Liberty and the clock arrivals in the constraints) and
run your GDS merge, LVS, flat timing and clock balance again. The block's
``clk`` arrives about 45 ps earlier than in release 1.3 at SS, so a top
balanced to the 1.3 arrivals would be off by that much.

============================ =================== ==========================
Release, grade               Committed views     Sign-off configuration
============================ =================== ==========================
1.4, 900 MHz (current)       ``handoff/``        ``signoff/spc.toml``
1.4, 1.0 GHz (current)       ``handoff/``,       ``signoff/spc_1g.toml``
                             constraints in
                             ``handoff/1g/``
1.4, 1.1 GHz (current)       ``handoff/``,       ``signoff/spc_1g1.toml``
                             constraints in
                             ``handoff/1g1/``
1.5, square derivative,      ``handoff/sq/``     ``signoff/spc_sq.toml``
900 MHz (current)
============================ =================== ==========================

The square derivative has views of its own, for a top level with a square
slot. Its section at the end of these notes gives what differs.

The views of earlier releases are in their own commits (README, section
Releases). The figures in the sections below are those of release 1.4 where
they are not named otherwise.

The constraints and the timing models are described in the sections
Constraints and Timing models below.

Pins
----

The pins lie on the die edge, on M4 on the west and east edges and on M5 on
the north and south edges. No signal pin is above M7. Every pin's edge, order,
layer and centre is listed in *Shader program cache: pin table*, which
``make pin-table`` generates from the final layout's DEF. The table below
gives the plan. The share of slots used counts a slot on every second track
(0.096 um) along the core's edge.

.. list-table::
   :header-rows: 1
   :widths: 8 12 62 8 10

   * - Edge
     - Direction
     - Pins in order
     - Count
     - Slots used
   * - South
     - west to east
     - ``rst_n``, ``clk``, ``ring_rst_n`` and ``ring_clk`` in the first 5 um.
       The scan input and output pairs of chains 0 to 14, spread on both sides
       of the ring port. The ring port from 55% to 85% of the edge
       (``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_node_id``, bits lowest first), with
       ``scan_in[15]``, ``scan_en`` and ``scan_out[15]`` in its middle
     - 141
     - 6%
   * - West
     - south to north
     - ``hdl_valid``, ``hdl_ready``, ``hdl_prefetch``, ``hdl_addr[8]`` to
       ``hdl_addr[39]``, in the lowest 30% of the edge, beside the tag macros
     - 35
     - 2%
   * - North
     - west to east
     - ``upl_req_*`` and ``upl_ack_*``, then ``axi_ar*``, then ``axi_r*`` with
       ``axi_rdata`` last, each group over a share of the edge in proportion to
       its size
     - 390
     - 16%
   * - East
     - south to north
     - ``ret_valid``, ``ret_ready``, ``ret_entry`` in the lowest 12 um, beside
       the reference counts. Then ``dsp_valid``, ``dsp_ready``, ``dsp_last``,
       ``dsp_error``, ``dsp_entry``, ``dsp_header`` and ``dsp_data`` spread
       over the rest of the edge
     - 342
     - 21%

The block has 908 signal pins and two supply pins. Every data and handshake
pin has its register within a few microns inside the block. Do not route
signals across the block, because it uses M1 to M7 for its own signals and M8
and M9 for its power grid.

The abstract obstructs M1 to M9 over the whole die except where your wires
land on the pins. Each signal pin is cut out of the obstruction of its own
layer with a margin of 0.072 um on both sides and beyond its inner end, which
is the largest spacing in the kit's M4 and M5 spacing tables. A cut-out is
0.168 um wide along the edge and 0.156 um deep. Your router reaches the pin
from outside the outline on the pin's layer and along its track. Where the
block has metal of another net inside a cut-out, that metal stays under the
obstruction. In the abstract, which releases 1.2.1 to 1.4 share, this happens once:
``scan_en`` runs on M5 0.024 um beside ``ring_out_data[10]``, which is the
layer's minimum spacing, so a wire of the pin's width on its track still
lands clear of it.

Each M9 supply strap is cut out of the M9 obstruction from the south edge to
the north edge, together with 1.0 um on both sides, which is the M9 spacing
beside a strap wider than 1 um over a long run. The straps stop 2.151 um short
of both edges, but the block has no M9 metal in those gaps. A strap of your
grid on the same track and no wider than the block's (1.6 um) therefore runs
over the gap onto the block's strap and keeps its spacing to the obstruction.
M8 is obstructed over the whole die. ``scripts/abstract_lef.py`` cuts these
openings from the final layout's DEF into the abstract that the layout tool
writes, and ``make check-handoff`` fails when a pin, its cut-out or a strap's
corridor is obstructed, or when any other part of M1 to M9 is open.

Clocks
------

``clk`` enters at the southwest corner, and the front end's clock spine should
end there. ``ring_clk`` is a 200 MHz clock asynchronous to ``clk`` and enters
beside it.

=========================== ================================== ==================================
Item                        ``clk``                            ``ring_clk``
=========================== ================================== ==================================
Pin                         south edge, second from the west   south edge, fourth from the west
Layer and centre            M5, (5.244, 0.042) um              M5, (7.260, 0.042) um
First buffer                ``clock_trunk_0``                  ``clkbuf_0_ring_clk``
                            (``BUFx16f_ASAP7_75t_SL``), origin (``BUFx16f_ASAP7_75t_SL``), origin
                            at (5.238, 2.160) um               at (17.766, 2.430) um
=========================== ================================== ==================================

From ``clock_trunk_0`` a second trunk buffer, ``clock_trunk_1`` at
(136.188, 52.110) um, carries ``clk`` on M6 and M7 toward the centroid of the
far-half sinks, and the tree builder works below it. The insertion delay and
skew below are taken over every sink of each clock, the 13 SRAM clock pins of
``clk`` included. They were measured on the final layout with the hand-off
extraction, one corner at a time, with the 5% cell and net derates of the
constraints (``make clock-entry``, run record *Speed grade 1.1 GHz*).

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
``clk`` at ``clock_trunk_0``   26.8 ps    19.2 ps    15.6 ps
``clk`` at ``clock_trunk_1``   90.1 ps    72.6 ps    64.0 ps
``clk`` insertion delay        273.7 ps   216.1 ps   187.9 ps
``clk`` skew                   52.2 ps    44.9 ps    42.8 ps
``ring_clk`` insertion delay   129.4 ps   102.7 ps   88.7 ps
``ring_clk`` skew              1.4 ps     1.8 ps     2.5 ps
============================== ========== ========== ==========

The three speed grades ship this layout, which was built for 0.909 ns and
holds a spare-cell pool whose 108 spare flops are sinks of ``clk`` like any
register. Each SRAM clock pin sits behind a clock gate of its own, and the 13
gated pins arrive at 230.1 to 248.2 ps at SS, among the registers. The latest
sink is a register of the upload window. The layout of release 1.3 took
319.3 ps of insertion and 46.2 ps of skew at SS, so its latest sink arrives
45.6 ps later than release 1.4's. The figures of earlier layouts stand in
their own run records.

The specification's limits of 350 ps insertion and 80 ps skew for ``clk`` apply
at SS. These figures are those of the layout that run record *Speed grade
1.1 GHz* signs off. Balance the parser, dispatcher,
AXI and upload neighbours against the block's insertion delay at each corner,
because the port budgets count from the mean clock arrival at the block's
registers. The timing models carry clock tree arcs on ``clk`` and ``ring_clk``
that give the block's insertion, so a tree builder that reads them (OpenROAD's
does) taps the ``clk`` pin early and clocks the neighbours about one block
insertion later. On the views of release 1.4 the trial top level routes every
pin with no router violation at the 900 MHz and the 1.1 GHz constraints (run
record *Speed grade 1.1 GHz*). Its tree clocks the neighbour registers from
16.3 ps before to 16.1 ps after the block's mean register arrival, over both
instances, both grades and both corners, so a tree that balances to the mean
must still correct that much.

Port budgets
------------

Your side of each interface may use the time below of every cycle, in both
directions, counted from the mean clock arrival at the block's registers. The
block's inputs assume a ``BUFx4_ASAP7_75t_R`` driver and its outputs a 10 fF
load.

======================== ================
Ports                    Your budget
======================== ================
``hdl_*``                400 ps
``dsp_*``                450 ps
``ret_*``                500 ps
``axi_*``, ``upl_*``     600 ps
``ring_in_*``,           2.0 ns of 5.0 ns
``ring_out_*``
======================== ================

The budgets count from the mean clock arrival at the block's registers, which
comes later than the edge at the ``clk`` and ``ring_clk`` pins by the block's
own clock tree. Clock the parser, dispatcher, AXI, upload and ring neighbours
at that mean arrival, not at the pin. A neighbour clocked at the pin gains the
mean arrival on its paths into the block and loses it on its paths out of the
block. The table gives the arrival after the pin's edge, measured on the final
layout with ``spc.spef`` and the 5% derates, one corner at a time (run record
*Speed grade 1.1 GHz*, on the layout that the three grades ship). The mean
is taken over every register of the clock, with SRAM clock pins and clock
gates left out. The constraints use the early and late arrival of the register
nearest the mean, which is the register that the sign-off run picks.

=============================================== =============== =============== ===============
Arrival after the pin's edge                    SS              TT              FF
=============================================== =============== =============== ===============
``clk``, mean over 9,276 registers              223.5 ps        176.9 ps        152.9 ps
``clk``, register nearest the mean, early, late 206.3, 240.6 ps 162.7, 191.1 ps 141.7, 164.1 ps
``clk``, earliest and latest register           221.5, 273.7 ps 171.2, 216.1 ps 145.1, 187.9 ps
``ring_clk``, mean over 142 registers           119.8 ps        95.0 ps         82.1 ps
``ring_clk``, register nearest the mean,        110.6, 129.0 ps 88.0, 102.1 ps  76.1, 88.1 ps
early, late
=============================================== =============== =============== ===============

Constraints
-----------

The hand-off holds one SDC file for each mode and corner, named
``spc_MODE_CORNER.sdc`` (``spc_func_ss.sdc``, ``spc_shift_ff.sdc`` and so on).
Use the file of the corner that you time. ``scripts/handoff_sdc.tcl`` writes
them from the block's own constraints in ``sdc/`` and says so at the top of
each file. They set the periods, the uncertainty, the case analysis of
``scan_en``, the input drivers, the output loads, the derates, the port budgets
and every exception, each group under the comments that give its reason. They
name only the block's ports, its two clocks and library cells, and source no
other file. Times are in ps and capacitances in fF.

The three speed grades ship the same layout, so they share the abstract, the
timing models and the pin order. The 1.0 GHz and 1.1 GHz grades have
constraints of their own, under the same names in ``handoff/1g`` and
``handoff/1g1`` (``build/handoff/1g`` and ``build/handoff/1g1`` in a build).
They differ from the 900 MHz files only in the ``clk`` period of 1000 ps or
909 ps, the scan ports' share of it and the one-period bounds on ``rst_n``,
``ring_rst_n`` and ``ring_node_id``. The port budgets in ps are the same for
every grade.

The block's own constraints count each budget from a register near the mean
clock arrival, which a plain file cannot name. Each port delay in the hand-off
files is therefore the budget with that register's arrival at the corner added
to an input delay and taken off an output delay. The register launches the
inputs and captures the outputs. A setup check launches late and captures
early, and a hold check does the reverse, so an input takes the late arrival
into its maximum delay and the early arrival into its minimum delay, and an
output takes the early arrival into its maximum delay and the late arrival into
its minimum delay. At SS, for example, the handle inputs get a maximum input
delay of 400 + 240.6456 = 640.6456 ps and the dispatch outputs a maximum output
delay of 450 - 206.3196 = 243.6804 ps. The arrivals stand in a comment of each
file, to 0.1 fs so that rounding does not move a slack.

Note that the sign-off run times an output against the late arrival of its
reference register for setup and against the early arrival for hold, with no
reconvergence credit. Read with these files, every output therefore comes out
worse than in sign-off by the early to late spread of that register, which is
34.3 ps at SS, 28.4 ps at TT and 22.4 ps at FF, so your output paths are up to
that spread more pessimistic than the block's sign-off. The inputs come out as
in sign-off.

``make check-handoff-sdc`` reads every file with the hand-off netlist and
``spc.spef``, the kit's cells and the SRAMs' views of its corner, in
OpenROAD's timer, which the sign-off run uses as well. It fails on an error, a
message about the
constraints or a finding of ``check_setup``, and compares the worst setup and
hold slack of each port group with those of a sign-off timing run. A slack read
here may be at most 1 ps better than sign-off's, for rounding, and at most the
spread worse. The check measures the spread itself, at the register nearest
the mean arrival of each clock, and takes the larger of the two clocks at each
corner. Sign-off's timing figures are given to 0.001 ps, so each comparison is
made to that resolution. The timer disables the clock gates' clock arc on its
``when`` condition in the kit's sequential libraries once ``scan_en`` is held
high, so the check reads copies of those libraries without that condition on
the arc. If you time shift mode in OpenROAD with the kit's own libraries, the
registers behind the clock gates lose their clock in the same way.

On the layout of release 1.4 the check passes for each grade's files (run
record *Speed grade 1.1 GHz*): 180 port slacks of each grade differ from
sign-off's by -34.3 to +0.0 ps, none beyond the spread of its corner. The check was
first made right on the layout of release 1.0 (run record *Hand-off
constraints*).

Timing models
-------------

Each model is written from the final layout with one corner loaded, from that
corner's functional constraints without ``set_driving_cell``, so that no input
arc counts a driver and the fast model has the fast clock-to-output. You add
your own driving cell at the top. The arcs count from the ``clk`` and
``ring_clk`` pins and hold the block's clock tree. An input therefore fits its
budget when its setup arc, the budget, the late arrival of the table above and
the 35 ps setup uncertainty fit in the period. An output fits when its
clock-to-output arc less the early arrival, the budget and the uncertainty fit
in the period. For hold, the minimum delays are zero, so an input's hold arc
with the 8 ps hold uncertainty must stay below the early arrival, and an
output's minimum clock-to-output less the late arrival must stay above 8 ps.
These are the conventions of the hand-off constraints.

The clock-to-output arcs are written without the 5% late and early derates.
Put the derates of the hand-off constraints on the instance, as they stand
there. On the views of release 1.0, where this was measured port by port (run
record *Hand-off views*), the models with the derates gave the netlist's port
slacks within -2.1 and +1.8 ps at every corner, and without them the SS
model's outputs came out 20 to 25 ps better than the netlist.

``make check-handoff-models`` places each model alone in a top of one instance,
reads it under its corner's functional hand-off constraints, and fails when a
timed port has a negative setup or hold slack or no arc at all. The SRAMs have
typical views only and are derated by 10%, so figures that rest on them are
estimates. No port path passes through an SRAM.

The models leave the following out. Time these instead as the table says.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Left out of the models
     - What you time instead
   * - The bounds of the crossings between ``clk`` and ``ring_clk``
       (``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
       ``set_false_path -hold``, from one clock to the other). The model
       writer drops exceptions with ``-to`` or ``-through`` and warns that
       the model may be too tight.
     - Nothing at the top. These exceptions bound paths inside the block,
       which sign-off times. No port path runs from one clock to the other
       (checked on the hand-off netlist at SS).
   * - The one-period bound on ``rst_n``, ``ring_rst_n`` and ``ring_node_id``
       (``set_max_delay -ignore_clock_latency``). The model times these pins
       as setup checks against the clock of their zero input delay, and has
       no hold arc for them.
     - Time ``rst_n`` and ``ring_rst_n`` as asynchronous inputs, with your own
       bound from the reset source to the pin. The wire inside the block, to
       the first synchronizer stage, is held to one ``clk`` period by
       sign-off. Tie ``ring_node_id`` and leave it untimed.
   * - Scan shift. The models are written in ``func`` with ``scan_en`` held
       low, so ``scan_en`` has no arc.
     - Time shift with the netlist, the SPEF and ``spc_shift_CORNER.sdc``, and
       hold ``scan_en`` by case analysis in each mode as the constraints do.
   * - Constant outputs (``axi_araddr[7:0]``, ``axi_arlen``, ``axi_arsize``,
       ``axi_arburst``) and the unread ``axi_rresp[0]``, which have no arc.
     - Nothing. They never change.
   * - Paths inside the block, the SRAMs included.
     - Nothing. Sign-off times them.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and synchronized
inside. Hold each low for at least two cycles of its own clock. After ``rst_n``
rises, the block walks its tag store and its core ports become ready within 72
``clk`` cycles.

A core reset of the block is valid only when its core-domain neighbours are
reset with it or are quiet. You must meet one of these for each reset of
``rst_n``:

* Reset the AXI interconnect path, the upload source and the dispatcher with the
  same ``rst_n``.
* Or assert ``rst_n`` only when no AXI read burst of the block is outstanding, no
  upload has been started without its acknowledgement, and the dispatcher holds
  no program that it has not retired.

Otherwise an acknowledgement or a retire from before the reset can reach the
block after it. The block drops a stray retire or acknowledgement and sets a
sticky error in ``STATUS``, but a late retire that finds a new owner of its
entry cannot be detected. Transfers in the first four cycles after ``rst_n``
falls may be accepted and lost, so neighbours that stay up must not count on
them.

A ring reset alone stops forwarding on the ring while it lasts and leaves the
cache, its registers and its counters running. It takes effect within four
``ring_clk`` edges after ``ring_rst_n`` falls, and the node serves packets again
from the fourth edge after it rises. Packets that reach the node in between are
lost, and an access that was open at the ring reset gets no response, so the
ring's master must not wait for one.

Ring node id
------------

``ring_node_id[5:0]`` is a static strap. Tie each instance to its own constant,
unique among all nodes on its ring. It may change only while ``ring_rst_n`` is
low. The timing models give it setup arcs to ``ring_clk``, which a tied
constant meets.

Scan
----

The block has 16 muxed scan chains, each from ``scan_in[k]`` to
``scan_out[k]``, with one ``scan_en`` for all of them. The pins are on the
south edge. Shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` high.
``scan_en`` also opens every clock gate, so you must hold it low in functional
operation. ASAP7's scan flop has only an inverted output, so data inverts along
a chain. The clock tree stage stitches the chains again along the tree's
leaves, and the lengths below come from its record (``9_scan_chains.csv``)
of the layout of release 1.4 (run record *Speed grade 1.1 GHz*). The 108
spare flops are among them.

======= ============ ============ ==============
Chains  Clock        Flops each   Flops in all
======= ============ ============ ==============
0, 2,   ``clk``      618          5,562
4, 5,
7, 9,
10, 12,
14
1, 3,   ``clk``      619          3,714
6, 8,
11, 13
15      ``ring_clk`` 142          142
======= ============ ============ ==============

Power
-----

The supply pins are straps on M9 that run from south to north between
y = 2.151 um and y = 156.879 um: ``VDD`` has 10 and ``VSS`` has 11, each
1.6 um wide, 21.6 um apart within a net and interleaved every 10.8 um. Their
positions are in *Shader program cache: pin table*. Inside the block, M8
lies over every M6 strap, M7 straps of 0.544 um run every 10.8 um, M5 and M6
straps run every 5.4 um, and M1 and M2 carry the rails. Each SRAM has M5 straps
of its own over its M4 supply pins.

Carry your M9 straps across the block on the tracks of its supply pins, 1.6 um
wide. The abstract leaves a corridor 3.6 um wide in its M9 obstruction over each
supply pin, from the south edge to the north edge, and obstructs M8 over the
whole block, so your M8 straps stop at its edges. Your grid generator may stop
its straps at the instance outline, as OpenROAD's does, in which case you add
the straps across the block yourself (the trial top level does so).
Connect your grid to every strap along its length. Sign-off's IR analysis fed
each net over its M9 pins along their whole length, so the block's figure
assumes that every point of the straps sits at the supply that you deliver.
A connection at a few points adds the drop along the thin M9 straps.

The drops of the levels of the chip's hierarchy add, so the specification's
static IR limit of 3% per rail is shared between the block and the levels
above it (the GPU top's grid from the bumps to the block's pins, and any level
between). In the sign-off runs of release 1.4 (run record *Speed grade
1.1 GHz*) the block's worst rail dropped 0.87% (6.1 mV) at 900 MHz, 0.95%
(6.6 mV) at 1.0 GHz and 1.02% (7.1 mV) at 1.1 GHz, of the 0.7 V supply at
which sign-off computes the drop. At 1.1 GHz that leaves 1.98% (13.9 mV) to
the levels above, and on the specification's own basis of 3% of the 0.63 V SS
supply (18.9 mV), 11.8 mV. Release 1.2.1 dropped 1.57% and 1.74%, before the
SRAM clock gates (run record *Power recovery*).

The block's 13 macros draw about 23 mA at full rate and 0.63 V, and the block
drew 37.2 mW on the testbench's workload at 900 MHz, 40.9 mW at 1.0 GHz and
44.5 mW at 1.1 GHz (run record *Speed grade 1.1 GHz*). These figures rest on the SRAMs' Liberty power
and the specified macro powers, so they are estimates. The SRAM clock gates'
saving rests on the kit's SRAM model, which charges its clock energy on every
edge that the pin sees, and a production memory's data sheet sets the real
figure.

SRAM timing
-----------

The SRAM macros have typical Liberty views only. Sign-off uses them at every
corner with a 10% derate, so every figure that rests on them is an estimate.
This covers the block's setup and hold slack on paths that start or end at an
SRAM (the tag compare, the bank and header registers and the fill writes), the
power and the IR drop. Note that hold at FF has 6.1 ps of margin (run record
*Speed grade 1.1 GHz*), and on an SRAM path that margin rests on a typical view
with a 10% early derate. The port arcs of the timing models start or end at the
registers beside the pins, so no port arc passes through an SRAM.

Intake check
------------

``make check-handoff`` reads the hand-off views as a top level does, without
a layout of the top. It reads the abstract with the kit's technology LEF and
every timing model in the layout tool, and then checks the following:

* The abstract's size is the configuration's frozen outline, 238.572 x
  159.030 um for the product and 193.860 um square for the derivative.
* The abstract, the final netlist and each timing model (SS and FF at least,
  and every other corner present) have the same pins, directions and bus
  widths.
* Every timing model has the clock, setup, hold and clock-to-output arcs that
  the ports need, and the models have the same arcs.
* Every signal pin is on its planned edge and layer and not above M7, the
  clock and reset pins lead the south edge from the southwest corner, and the
  supply pins are on M9 alone.
* Every signal pin, its corridor from the die edge and the layer's minimum
  spacing around them (0.024 um on M4 and M5)
  are clear of obstruction on the pin's layer, and M1 to M7 are obstructed
  everywhere else.
* M8 and M9 are obstructed everywhere except a corridor over each M9 supply
  pin, 1.0 um wider than the pin on each side, which runs clear to the north
  and the south edge.

``make test-check-handoff`` runs the check on the good views and on sixteen
edited copies, each of which must fail with its own message. The project's
trial top level (``make trial-top``, run record *Trial top level*) places,
routes and times two instances on the views. It is the project's own trial,
and the top-level team has not accepted the abstract.

Square derivative
-----------------

``spc_sq`` is the same netlist, with the same ports, clocks, modes, port
budgets and function, laid out again in a square of 193.860 x 193.860 um
(37,582 um2) for a top level with a square slot. It runs at 900 MHz only. Its
views are in ``handoff/sq/`` and follow the conventions of the sections above,
with the figures below in place of the product's. Everything that this
section does not name is as for the product. Run record *Square derivative*
holds every figure here.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

Place the instances ``R0``, with each origin on a multiple of 0.432 um in x
and 2.16 um in y, as for the product. Two instances that share one M9 grid
must stand a multiple of 21.6 um apart in x. The project's trial top level
places them at (17.28, 17.28) and (233.28, 17.28) um.

Pins
~~~~

The pins keep the product's edges, layers and order along each edge, and the
positions are new. *Shader program cache, square derivative: pin table*
(``make sq-pin-table-doc``) lists every pin.

======= ===== ============================= ============================
Edge    Pins  Ports                         Span along the edge
======= ===== ============================= ============================
West    35    ``hdl_*``                     3.948 to 58.236 um
North   390   ``upl_*``, ``axi_*``          3.420 to 190.476 um
East    342   ``ret_*`` low, then ``dsp_*`` 3.708 to 190.428 um
South   141   clocks, resets, scan, ring    from 3.180 um (``rst_n``)
======= ===== ============================= ============================

The supply pins are 9 ``VDD`` and 9 ``VSS`` straps on M9, 1.6 um wide, from
y = 2.151 um to y = 191.709 um, the first ``VDD`` strap centred at
x = 18.360 um.

Clock entry
~~~~~~~~~~~

``clk`` enters on M5 at (4.140, 0.042) um and ``ring_clk`` at (6.156, 0.042)
um. ``clock_trunk_0`` has its origin at (4.158, 2.160) um and
``clock_trunk_1`` at (131.112, 78.300) um. The figures are over every sink,
the 13 gated SRAM clock pins included, on the hand-off extraction with the
constraints' derates (``make sq-clock-entry``).

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
``clk`` at ``clock_trunk_1``   97.2 ps    80.7 ps    72.3 ps
``clk`` insertion delay        281.0 ps   222.5 ps   192.8 ps
``clk`` skew                   40.2 ps    31.0 ps    29.0 ps
``ring_clk`` insertion delay   104.7 ps   83.3 ps    73.2 ps
``ring_clk`` skew              1.8 ps     1.8 ps     3.3 ps
============================== ========== ========== ==========

The SRAM clock pins arrive at 248.5 to 267.1 ps at SS. The trial top level on
the derivative's views clocks the neighbour registers from 21.5 ps before to
8.9 ps after the block's mean register arrival over both instances and both
corners, so a tree that balances to the mean must still correct that much.

IR drop
~~~~~~~

A new top level has not budgeted its own grid, so the derivative's locked
limit gives the block half of the specification's 3%, 1.5%. Its sign-off run
drops 0.84% (5.9 mV) on ``VDD`` and 0.73% (5.1 mV) on ``VSS`` at 900 MHz, of
the 0.7 V supply at which sign-off computes the drop. That leaves 2.16%
(15.1 mV) to the levels above, and on the specification's own basis of 3% of
the 0.63 V SS supply (18.9 mV), 13.0 mV. Plan your grid for at least the 1.5%
that the block's limit leaves, because a later layout of the derivative may
use up to its limit.

What differs from the product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ============================== ==============================
Item                         Product                        Square derivative
============================ ============================== ==============================
Outline                      238.572 x 159.030 um           193.860 x 193.860 um
Grades                       900 MHz, 1.0 GHz, 1.1 GHz      900 MHz
Layout built for             0.909 ns                       1.111 ns
Header macro                 west end of the data row       east end of the south band
``clk`` insertion, skew, SS  273.7, 52.2 ps                 281.0, 40.2 ps
IR drop limit, drop          3%, 0.87%                      1.5%, 0.84%
Workload power at 900 MHz    37.2 mW                        37.3 mW
Footprint baseline           release 1.2.1                  release 1.5
============================ ============================== ==============================

The derivative's abstract is the baseline of its own footprint check
(``tests/cases/footprint/spc_sq_1_5``) for its later releases, so a later
layout of it keeps its outline, pins and supply straps.

