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
below does not allow for.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``. The build folder is not committed.

============ ====================== ==================================================
View         File                   Notes
============ ====================== ==================================================
GDS          ``spc.gds``            Merged with the SRAM macros' layout
LEF          ``spc.lef``            Abstract with pins, obstructions and M9 supply pins
Liberty      ``spc_ss.lib``         SS, 0.63 V, 100 C, maximum RC
Liberty      ``spc_ff.lib``         FF, minimum RC
Netlist      ``spc.v``              Final netlist, scan chains included
SPEF         ``spc_max.spef``,      Maximum and minimum RC
             ``spc_min.spef``
SDC          ``spc_func.sdc``,      The block's own constraints for each mode
             ``spc_shift.sdc``
============ ====================== ==================================================

Each Liberty view is written in a session with one corner loaded, from an SDC
without ``set_driving_cell``, so that no arc counts the clock driver and the fast
view has the fast clock-to-output. You add your own driving cell at the top. The
SRAM macros have typical views only and are derated by 10%, so the timing of
paths through them in these views is an estimate.

Pins
----

The table gives the order along each edge. Each layout run records the pin
positions in ``pin_order.csv`` in its build folder, and the LEF abstract, once
it is written, is the reference. Pins are on M4 on the west and east edges and on M5 on the north and
south edges. The share of slots used counts a slot on every second track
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

The block has 908 pins. Every data and handshake pin has its register within
a few microns inside the block. Do not route signals across the block, because it uses M1 to M7 for its own
signals and M8 and M9 for its power grid.

Clocks
------

``clk`` enters at the southwest corner, as the second pin of the south edge
after ``rst_n``, and the front end's clock spine should end there. ``ring_clk``
is a 200 MHz clock asynchronous to ``clk`` and enters beside it.

Balance the parser, dispatcher, AXI and upload neighbours against the block's
insertion delay. The port budgets count from the mean clock arrival at the
block's registers, so their clocks should arrive at that time.

============================================ ===================================
Figure                                       Value
============================================ ===================================
``clk`` insertion delay at SS, all sinks     at most 350 ps (target)
``clk`` skew at SS, all sinks                at most 80 ps (target)
Insertion budget                             70 ps trunk, 250 ps tree,
                                             30 ps margin
Measured insertion and skew                  279.0 ps and 31.7 ps (own report,
                                             macro pins included); sign-off's
                                             latency 263 ps over registers
============================================ ===================================

The measured figures come from run record *Sign-off pass*, and the Liberty
views carry them.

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
cache running. Packets that reach the node then are lost.

Ring node id
------------

``ring_node_id[5:0]`` is a static strap. Tie each instance to its own constant,
unique among all nodes on its ring. It may change only while ``ring_rst_n`` is
low.

Scan
----

The block has 16 muxed scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` on the south edge. Chains 0 to 14 hold the ``clk`` flops,
balanced by length, and chain 15 holds the ``ring_clk`` flops. Shift runs both
clocks at 10 ns (100 MHz) with ``scan_en`` high. ``scan_en`` also opens every
clock gate, and it must be low in functional operation. ASAP7's scan flop has
only an inverted output, so data inverts along a chain. The chain lengths and
polarities come with the netlist.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``. Connect your grid to
them. The block's static IR drop limit is 3% of the supply on each rail,
measured from those pins, and is the block's own share. Your drop from the
bumps to the block's pins adds to it. The block's 13 macros draw about 23 mA at
full rate and 0.63 V.
