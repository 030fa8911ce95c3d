Hold repair
===========

The sign-off pass needed about 3,750 hold buffers, most of them on scan-in
paths, against 2,781 with the stock clock tree, and left 3.6 ps of hold margin
at FF. This run sorted the hold paths by cause before any repair, fixed the
largest class in the flow where it arises, and let the repair work on what
remained with delay cells.

Every layout of this record was built from the frozen RTL with the same
synthesis, floorplan and clock tree settings, and judged by the sign-off
command with ``--only timing,placement,routing`` and ``--only power``. The
layout before the fixes is that of commit ``61863e9``. The layout after them
is that of commit ``ae9140d``; a rebuild of that commit in a second build
folder gave the same DEF and GDS.

Hold paths before repair
------------------------

``make hold-classes`` reads the database after the clock tree at FF, on the
placement estimate that the repair itself uses, and sorts every endpoint
under the repair's 10 ps margin by its worst path. The functional and shift
constraints gave the same list, so it is given once. Before the fixes:

=========================================== ========= ======== ========
Class                                       Endpoints Below 0  Worst
=========================================== ========= ======== ========
Chain link between clock gates              848       435      -22.3 ps
Chain link between leaves of one gate       14        7        -25.4 ps
Chain link inside one leaf                  0         0        --
Chain link on a branch that clocks an SRAM  0         0        --
Scan input port to the first flop           16        15       -51.5 ps
Functional input port                       404       349      -61.0 ps
Functional path into an SRAM                97        20       -6.6 ps
Functional path between registers           0         0        --
Total                                       1,379     826
=========================================== ========= ======== ========

Typical paths::

   -22.3 ps  u_output.u_buffer.g_store[5].payload_q[168]/QN -> u_output.u_buffer.g_store[0].payload_q[168]/SI
   -20.8 ps  u_output.g_bank_reg[2].data_q[252]/QN -> u_output.g_bank_reg[3].data_q[254]/SI
   -61.0 ps  axi_rdata[7] -> u_miss.r_data_q[7]/D
   -51.5 ps  scan_in[2] -> u_lookup.u_upload.g_entry[26].entry_addr[27]/SI
    -6.6 ps  u_miss.write_data_q[252]/QN -> u_output.u_bank_3.u_macro_high/wd_in[124]

Causes
------

Chain links. The chains were stitched by location after the first global
placement, before the tree existed. Of the 9,301 links, 3,327 joined flops
under different clock gates and 1,325 joined leaves of one gate; only 4,113
stayed inside one leaf. The other 536 are the 16 chain heads and 520 links
that pass through inverters of the placement repair, which were not sorted. A link between gates sees the skew between
the gate branches and the 5% derate on the unshared part of both clock
paths, which the common-path credit does not remove.

Input ports. Each port budget counts from the mean register arrival with a
minimum delay of 0. A register behind a clock gate far from the reference
register is clocked up to about 47 ps later at FF, and with the 8 ps hold
uncertainty and the library hold time, its port path misses by up to 61 ps.
The budgets are the specification's, so this class is repaired, not removed.

SRAM inputs. The macros' views ask 50 ps of hold on their inputs at every
corner, which a register's clock-to-output and a short wire do not cover at
FF.

Fixes
-----

The clock tree stage now stitches every chain again on the built tree
(``flow/scan_order.tcl``). Each chain takes a west-to-east stripe of the
flops, finishes one gate's leaves before it moves on, and visits the flops of
a leaf by nearest neighbour. A link to another gate costs as much as 20 um of
wire, and a link toward a later clock 4 um for each ps, so links run from
later to earlier clocks where they must cross. Afterwards 8,512 links stay
inside one leaf, 288 join leaves of one gate and 485 cross gates. The chains
keep their ports and their lengths (610 or 611 flops, 142 on ``ring_clk``),
and the scan shift check passes on the final layout.

Hold repair may now use the kit's RVT hold cells (HB1 to HB4), which the
platform bars from every other step. The first build with them left four hold
cells on nets to three stacked tag macros at 0.41 ns of slew at SS, over the
0.32 ns limit, so each hold pass is now followed by slew repair and a second
hold pass with plain buffers.

Results
-------

============================== =============== =============== ===============
Figure                         Before          Chains on tree  Both fixes
============================== =============== =============== ===============
Endpoints under 10 ps (FF)     1,379           582             582
Hold buffers, chain links      2,151           186             199
Hold buffers, input ports      1,423           1,505           680
Hold buffers, scan inputs      44              43              24
Hold buffers, SRAM inputs      543             490             716
Hold buffers, other paths      252             276             206
Hold buffers, total            4,413           2,500           1,825
Standard-cell area             8,338.4 um2     8,217.4 um2     8,081.5 um2
Power (sign-off workload)      62.2 mW         --              61.6 mW
Setup slack, SS                +0.076 ns       +0.142 ns       +0.104 ns
Hold slack, SS                 +0.027 ns       +0.022 ns       +0.036 ns
Hold slack, FF                 +0.0061 ns      +0.0013 ns      +0.0077 ns
============================== =============== =============== ===============

Slacks, area and power are the sign-off command's; the hold-buffer classes
come from ``flow/hold_buffers.tcl`` on each final DEF. The middle column was
not run through the power check. After both fixes, the worst hold path at FF
is ``ring_in_data[40]`` into the ring node's output register, a port path.
Setup at SS stays above its margin in both steps.

The congestion map of the final floorplan (``hold_repair_congestion.png``,
from ``make layout-image-final``) marks the gcells over capacity after the
first global route in orange and those left after the repair in red, over
the macros in grey. They gather at the mouths of the bank channels and
beside the tag stack in the southwest; detailed routing ends with no
violation.

.. image:: hold_repair_congestion.png

What is left
------------

Hold at FF keeps 7.7 ps, not more: the repair aims at 10 ps on the placement
and global-route estimates, and the routed wires take 2 to 4 ps of it. The
input-port and SRAM classes remain because the budgets and the macros ask
for them. The SRAM class grew from 490 to 716 buffers once slew repair
followed the first hold pass, because the second pass uses plain buffers on
those nets.
