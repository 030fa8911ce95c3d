Speed grade 1.1 GHz
===================

The 1.1 GHz speed grade closes ``spc`` at a 0.909 ns core clock at SS on the
frozen outline, with every other target of the specification unchanged. Its
sign-off configuration is ``signoff/spc_1g1.toml``, which includes the locked
limits of the grade and names ``designs/spc_1g1.json``. That file differs from
``design.json`` only in the core clock, so the testbench and the power workload
run at 0.909 ns. One layout ships all three grades, so release 1.4 builds it
for the fastest: every stage from synthesis on runs at 0.909 ns
(``LAYOUT_PERIOD_PS``), and ``spc``, ``spc_1g`` and ``spc_1g1`` sign off the
same database.

Release 1.3 at 0.909 ns
-----------------------

Before any change, sign-off's timing check timed the release 1.3 database at
SS with the grade's constraints. The configuration of commit ``39c5aaf`` pointed
at the build of the release 1.3 record run::

   signoff run signoff/spc_1g1.toml --only slack -j 6 --out base_timing

Only the upload address inputs miss, by 15.7 ps at most::

   FAIL  slack        35 of 36 items passed, 155 s
           fail setup/func/SS: -0.015673 ns (at least 0), upl_req_addr[15] to u_lookup.u_upload.request_addr[15]$_DFF_P_/D; 3 of 20136 endpoints miss, by 0.03407 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.015673 hold_slack_ns=0.007738

The worst path is an input that goes straight into its register, behind the
port's input buffer and two hold cells. From sign-off's report:

=================================================== ============
Stage                                               Time
=================================================== ============
Late clock at the reference register ``c2_age[1]``  291.6 ps
Input delay                                         +600.0 ps
Port and its wire                                   +22.7 ps
Input buffer ``rebuffer172`` (BUFx4)                +69.8 ps
Hold cells ``hold8942`` (HB3) and ``hold8943``      +134.9 ps
Arrival at ``request_addr[15]``                     1119.0 ps
Capture clock, early at SS, next edge               1156.2 ps
Uncertainty and setup time                          -52.8 ps
Required                                            1103.4 ps
=================================================== ============

At FF the same input has +50.8 ps of hold. The two hold cells give 134.9 ps
at SS where the path needs about 50 ps less at FF, so the path is padded past
its window and the miss is the hold cells', not the logic's.

Path classes
~~~~~~~~~~~~

``make setup-classes`` sorted every setup endpoint under 50 ps by the class of
its worst path, on the release database with sign-off's SS parasitics, which
gives sign-off's -15.7 ps on the worst path::

   make setup-classes LAYOUT_PERIOD_PS=909 CLASS_LIMIT=50 CLASS_SPEF=base_timing/parasitics/SS.spef

========================================================= ========= ========= =========
Class                                                     Endpoints Worst     Total
========================================================= ========= ========= =========
Tag read, compare and hit-way select                      0         --        --
Handle-ready and lookup compare                           5         +31.9 ps  0
Upload-window and fetch-slot address compares             14        +24.5 ps  0
Data-bank read and bank select to the output register     0         --        --
Reference-count update and victim select                  0         --        --
Miss engine                                               0         --        --
Ports                                                     343       -15.7 ps  -34.2 ps
Others                                                    0         --        --
========================================================= ========= ========= =========

The worst path of each class, with the derates on each side (the data path's
5% late derate, and half of each clock pin's early-to-late spread)::

   handle-ready and lookup compare
     worst 31.9 ps: u_lookup.error_head[0]$_SDFFE_PP0P_/QN -> u_lookup.u_tag_1.u_macro/wd_in[20]
     launch clock 293.1 ps late, capture clock 254.3 ps early (294.0 ps late), 38.8 ps against the path
     10 cells 590.2 ps, wires 42.0 ps, setup less pessimism removal 28.9 ps
     derates: data 30.1 ps, launch clock 20.9 ps, capture clock 19.9 ps; hold cells 4, 222.6 ps

   upload-window and fetch-slot address compares
     worst 24.5 ps: u_lookup.u_upload.window_valid[4]$_SDFFE_PP0P_/QN -> u_lookup.u_upload.offer_addr[20]$_DFFE_PP_/D
     launch clock 293.8 ps late, capture clock 248.7 ps early (293.1 ps late), 45.1 ps against the path
     16 cells 680.0 ps, wires 18.2 ps, setup less pessimism removal -3.4 ps
     derates: data 33.2 ps, launch clock 20.9 ps, capture clock 22.2 ps; hold cells 1, 33.8 ps
       28.2 ps  u_miss.g_slot[3].u_slot.addr_q[15]$_DFF_P_/QN -> u_miss.g_slot[3].u_slot.hold_q$_SDFF_PP0_/D

   ports
     worst -15.7 ps: upl_req_addr[15] -> u_lookup.u_upload.request_addr[15]$_DFF_P_/D
     input arrives at 908.2 ps, capture clock 247.2 ps
     3 cells 195.4 ps, wires 15.5 ps, setup less pessimism removal 17.8 ps
     derates: data 10.0 ps, launch clock 0.0 ps, capture clock 22.1 ps; hold cells 2, 125.5 ps

   tag read path
     worst 105.8 ps: u_lookup.u_tag_2.u_macro/rd_out[23] -> u_lookup.c3_raise_row[11]$_SDFF_PP0_/D
     launch clock 294.3 ps late, capture clock 254.5 ps early (295.9 ps late), clock to output 239.8 ps
     11 cells 440.2 ps, wires 28.2 ps, setup less pessimism removal 20.3 ps
     derates: data 22.3 ps, launch clock 19.9 ps, capture clock 20.7 ps

The tag read, 26-bit compare and hit-way select keep 105.8 ps in one cycle,
through an SRAM whose only timing view is typical, derated by 10%, so the
figure is an estimate. The compares lose 33.2 ps to the data derate and about
22 ps net to the clock derates (45.1 ps against the path, of which the
pessimism removal gives back the shared trunk), as the specification's
section Release 1.4 derives. Of the 362 endpoints under 50 ps, 313 have hold cells on
their worst setup path, 39.1 ns of them in all (125 ps a path). The design
holds 2,547 hold cells.

Port windows
~~~~~~~~~~~~

``make port-windows`` (``flow/port_windows.tcl``) times every functional
port's worst setup path at SS and worst hold path at FF on one set of
extracted wires. The window of an input runs from the delay that hold needs at
FF (the path's FF delay less its hold slack) to the delay that setup allows at
SS (the path's SS delay plus its setup slack). Per class, on the release
database with sign-off's parasitics (``port_windows_base_1g1_so.rpt``):

========== ====== ========== ========== ============ ============ ==========
Class      Inputs Setup at   Hold at    Longest      Least SS     Greatest
                  SS         FF         delay at SS  bound        FF need
========== ====== ========== ========== ============ ============ ==========
``hdl``    34     +106.0 ps  +28.0 ps   301.9 ps     362.9 ps     46.5 ps
``dsp``    1      +30.9 ps   +20.9 ps   203.2 ps     234.1 ps     32.8 ps
``ret``    9      +40.5 ps   +11.7 ps   269.3 ps     290.6 ps     36.5 ps
``axi``    263    +2.5 ps    +16.1 ps   206.8 ps     107.3 ps     54.3 ps
``upl``    66     -14.8 ps   +9.9 ps    216.7 ps     165.3 ps     44.5 ps
========== ====== ========== ========== ============ ============ ==========

Every input class needs 33 to 55 ps of path at FF and allows 107 to 363 ps at
SS. A hold cell gives roughly twice its FF delay at SS, so each class has room
for its hold need, and the AXI and upload inputs miss only because their hold
cells give more than the need. ``upl_req_addr[15]`` had 91.7 ps at FF against
a need of 40.4 ps.

Causes
~~~~~~

Every failing endpoint is an input whose first register sits at the pin, so
no RTL change has a failing path for its reason, and the RTL stays as it was
in release 1.3. The hold cells come from the repair at global route, which
pads each hold path to its 10 ps margin on the estimated wires. The estimate
reads the port registers' clocks later than extraction does (on the first
0.909 ns build the branch buffer ``clkbuf_2_0_0`` read 166.5 ps at FF on the
global routes and 77.2 ps on the extracted wires), so the repair padded
inputs that extraction shows far inside their window.

Attempt 1, the layout for 0.909 ns and hold cells fitted to their windows
--------------------------------------------------------------------------

Commit ``a9e1c88`` builds the layout for 0.909 ns from synthesis on, and fits
the hold cells to their windows in the routed ECO stage (``flow/eco.tcl``). On
the extracted wires, a hold cell on a path with under 100 ps of setup at SS is
taken out where its path keeps its hold margin at FF without it, one at a time,
and each remaining one takes the smallest hold cell that keeps the margin. The
round is routed and extracted before any repair, because a first version that
repaired in the same session timed the rerouted nets without wires and came out
2.7 ps short at SS after routing. The repair command, asked for the one
endpoint that then had 3.6 ps of hold, put 221 hold cells on its fan-in and
resized 146 cells, which cost 15.4 ps of setup elsewhere, so such an endpoint
now gets one hold cell of its own in front of its pin.

Sign-off's timing of this layout passed at 0.909 ns with +4.4 ps of setup and
+5.0 ps of hold at FF (the flow read +8.7 and +8.9 ps), and its power check of
``spc`` read 37.57 mW at 900 MHz. The footprint check failed: the abstract had
950 obstruction rectangles against release 1.2.1's 948. The port net of
``upl_req_addr[23]``, whose input buffer the repair had moved 71 um into the
core, ran on M4 along the north edge and dropped on M5 one track beside
``upl_req_addr[28]``, inside that pin's corridor. The sign-off run also showed
that the ECO's session, with both corners loaded, read hold on an input 6.3 ps
better than sign-off (``axi_arready`` into ``u_miss.event_fetch_q``, +2.8
against -3.5 ps in an earlier round) and the worst port's setup 4.3 ps better.

Attempt 2, pin corridors and the ECO's own margins
--------------------------------------------------

Commit ``373329b`` adds routing obstructions 0.2 um deep along each die edge,
on the layers beside the edge's pin layer (M4 and M6 on the north and south
edges, M3 and M5 on the west and east), ahead of global routing, so that only a
net's own straight wire on the pin layer reaches the edge. The ECO repairs
setup below 8 ps and hold below 7 ps, which cover the two differences above,
and fits the hold cells to those margins.

================================== ================ ===================
Stage, at SS unless named          Setup            Hold at FF
================================== ================ ===================
Synthesis estimate                 +3 ps            --
Placement, ideal clocks            +32.8 ps         --
Repair after the tree              -1.0 ps          +10.1 ps
Global route, before its repair    -78.9 ps         -84.4 ps
Global route, after its repair     +2.2 ps          -46.4 ps (estimate)
Routed and extracted, before ECO   -57.5 ps         +6.3 ps
ECO, hold cells fitted             -4.2 ps          +6.3 ps
ECO, repair round                  +9.7 ps          +7.8 ps
Sign-off, 0.909 ns                 +20.8 ps         +4.9 ps
================================== ================ ===================

The repair at global route took out 383 hold cells. The ECO found 494 hold
cells beyond their window, took out 288 and gave 133 a smaller cell, then put
one HB1 in front of each of the two endpoints under 7 ps of hold. Every stage
before the ECO is the flow of release 1.3 at the new period; the ECO alone
turns the -57.5 ps of the routed layout into +9.7 ps, by taking back the
padding that the global-route estimate put in. The abstract equals release
1.2.1's again (``make check-footprint``).

The make signoff run of this layout then stopped at its first clock check:
on the tree's estimate the skew was 84.8 ps, over the 80 ps limit, and on the
final extraction 81.4 ps. Insertion was 280.2 ps.

Attempt 3, SRAM chains on leaf nets
-----------------------------------

The skew came from the SRAM chains. The clock-tree stage hangs each SRAM's gate
behind a chain of buffers on the free tree net that best meets the registers'
arrival, and on this tree it chose the upper net ``clknet_2_0_0`` for four of
the bank chains, up to 33 um away. Their load slowed the whole subtree below
that net: about 700 registers of the output queue, the upload window and the
fetch slots arrived from 260 to 282 ps, against 218 ps for the earliest, where
the registers had spanned 211.8 to 236.1 ps before the chains were hung. The
chains themselves aimed at the registers' mean of 223.1 ps, so the earliest
SRAM pin came out at 201.1 ps. The same late branch had read 166.5 ps at FF
on the global routes, which made the repair there insert 1,818 hold cells
until it reached its buffer limit.

Commit ``e4646c7`` hangs the chains only on leaf nets, which drive no other
clock buffer, and aims the SRAM pins at the middle of the registers' span
rather than their mean, because the skew limit spans every sink.

================================== ================ ===================
Stage, at SS unless named          Setup            Hold at FF
================================== ================ ===================
Repair after the tree              +20.4 ps         +10.0 ps
Global route, before its repair    -11.7 ps         -16.4 ps
Global route, after its repair     +21.4 ps         +10.5 ps
Routed and extracted, before ECO   +21.0 ps         +8.5 ps
ECO, hold cells fitted             +26.5 ps         +8.5 ps
Sign-off, 0.909 ns                 +38.8 ps         +6.1 ps
================================== ================ ===================

The tree's estimate gives 253.8 ps of insertion and 42.0 ps of skew, and the
final extraction 260.4 ps and 51.8 ps, with the SRAM pins from 215.7 to
234.9 ps. The repair at global route took out 123 hold cells, and the ECO took
out 70 more and gave 162 a smaller cell, with no repair round needed. The
layout holds 1,078 hold cells, against 2,547 in release 1.3, and the abstract
equals release 1.2.1's.

With sign-off's parasitics of the 0.909 ns run (``make port-windows`` and
``make setup-classes`` with ``build/signoff/spc_1g1/parasitics/SS.spef``),
only 9 setup endpoints lie under 50 ps, and the timer reads the worst at
+38.0 ps where sign-off reads +38.8 ps. The inputs now hold:

========== ========== ========== ============ ============ ========== ==========
Class      Setup at   Hold at    Longest      Least SS     Greatest   Hold cells
           SS         FF         delay at SS  bound        FF need
========== ========== ========== ============ ============ ========== ==========
``hdl``    +162.5 ps  +23.8 ps   267.3 ps     402.7 ps     48.9 ps    56
``dsp``    +61.6 ps   +20.5 ps   297.4 ps     359.0 ps     41.3 ps    0
``ret``    +73.9 ps   +11.3 ps   226.8 ps     293.7 ps     41.9 ps    13
``axi``    +38.4 ps   +7.0 ps    154.6 ps     105.6 ps     43.6 ps    316
``upl``    +46.3 ps   +5.8 ps    166.4 ps     157.9 ps     48.9 ps    61
========== ========== ========== ============ ============ ========== ==========

The worst paths of the classes::

   upload-window and fetch-slot address compares
     worst 49.4 ps: u_lookup.u_upload.window_valid[21]$_SDFFE_PP0P_/QN -> u_lookup.u_upload.offer_addr[15]$_DFFE_PP_/D
     14 cells 667.8 ps, wires 25.5 ps, setup less pessimism removal -12.8 ps
     derates: data 33.0 ps, launch clock 19.3 ps, capture clock 18.7 ps; hold cells 0, 0.0 ps

   ports
     worst 38.0 ps: axi_rvalid -> u_miss.u_r_gate.u_icg/ENA

   tag read path
     worst 90.1 ps: u_lookup.u_tag_2.u_macro/rd_out[17] -> u_lookup.c3_raise_column[1]$_DFF_P_/D
     13 cells 442.6 ps, wires 23.1 ps, setup less pessimism removal 22.5 ps

The compares stay combinational: their worst path keeps +49.4 ps at
0.909 ns, so no RTL change has a failing path for its reason. The tag read,
compare and hit-way select keep +90.1 ps in one cycle (an estimate, through
the typical-only SRAM view).

Results
-------

Slacks, power, drop and areas are the sign-off command's, from the record run
below. Insertion and skew come from ``make clock-entry`` on the hand-off
extraction, the SLVT share from ``scripts/vt_share.py`` and the spare reach
from the floorplan check.

=================================== ================ ================
Figure                              Release 1.3      Release 1.4
=================================== ================ ================
Setup at SS, 1.111 ns               +0.186 ns        +0.241 ns
Setup at SS, 1.0 ns                 +0.075 ns        +0.130 ns
Setup at SS, 0.909 ns               -0.016 ns        +0.039 ns
Hold at SS, FF                      +0.032, +0.008   +0.027, +0.006 ns
``clk`` insertion, skew at SS       319.3, 46.2 ps   273.7, 52.2 ps
SLVT share                          3.3%             6.0%
Hold cells                          2,547            1,078
Synthesized cells                   48,376           48,081
Cell area                           8,371.3 um2      8,097.6 um2
Power at 900 MHz, 1.0, 1.1 GHz      37.72, 41.43 mW  37.24, 40.90, 44.55 mW
IR drop at 900 MHz, 1.0, 1.1 GHz    0.87%, 0.95%     0.87%, 0.95%, 1.02%
Spare reach                         25.87 um         22.63 um
=================================== ================ ================

``make power-split`` gives each grade's power by part:

====================== ========== ========== ==========
Part                   900 MHz    1.0 GHz    1.1 GHz
====================== ========== ========== ==========
SRAM models            11.54 mW   12.41 mW   13.28 mW
Constant macro figures 14.50 mW   16.16 mW   17.79 mW
Flops                  4.89 mW    5.39 mW    5.90 mW
Clock-tree buffers     2.22 mW    2.46 mW    2.69 mW
Hold cells             0.11 mW    0.12 mW    0.13 mW
Other logic            3.83 mW    4.19 mW    4.58 mW
Total                  37.24 mW   40.90 mW   44.55 mW
====================== ========== ========== ==========

The 900 MHz part draws 0.48 mW less than in release 1.3: the layout for
0.909 ns holds 1,469 fewer hold cells and 80 fewer tree buffers (600 against
680, 2.22 against 2.36 mW), and leakage stays at 1.74 mW with 6.0% of SLVT
cells. ``ce_in`` is high in
47% of cycles on the tags and 21% on the banks and the header, as before.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``6e4a127``,
with an empty build folder, rebuilt the block from synthesis to GDS, ran
every own check (the scan shift through all 16 chains, the four-state reset,
the SLVT share, the floorplan and spare checks, the clock checks, the
footprint, the stray-beat strength tests, the clock-gating mutants, the
upload collision cases on the RTL and the routed netlist at 1.111, 1.0 and
0.909 ns and their old-contents mutant), signed off the three configurations
and read back each grade's hand-off SDC, and ended with exit 0. Its final DEF
is the same file as the working build's (MD5 ``87761d54``)::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=37.24 period_ns=1.111 setup_slack_ns=0.24082 hold_slack_ns=0.006054 ...
   SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=40.896 period_ns=1 setup_slack_ns=0.12982 hold_slack_ns=0.006054 ...
   SIGNOFF PASS spc_1g: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=44.549 period_ns=0.909 setup_slack_ns=0.038819 hold_slack_ns=0.006054 ...
   SIGNOFF PASS spc_1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The RTL is that of release 1.3, and the mutant check drew the same 30 mutants
and caught 27 (90%), and all 20 of its control-logic draw, with the same
three survivors (0-9, 0-10 and 0-24). ``make mutant-proofs`` was not run
again, because ``rtl/`` is byte for byte that of the tagged release 1.3, on
which it passed. The read-back of the hand-off SDC compared 180 worst port
slacks for each grade, from -34.3 to +0.0 ps off sign-off's, within the
reference register's spread (SS 34.3, TT 28.4, FF 22.4 ps). The trial top
level passes on the 1.4 views at the 900 MHz and the 1.1 GHz constraints:
all 1,816 pins routed with no router violation, all 42 supply pins joined and
every port group met at SS and FF. The record run had no locked folder beside
it, so its lock item had nothing to compare; CI's run of the same commit, in a
clone with the locked folder beside it, passed 20 of 20 checks, the lock
among them.

The release runs followed on the tagged commit ``a30f84b`` (``v1.4``), which
adds this record, the README and the rest of the documents to ``6e4a127``:
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of it, with an
empty build folder, rebuilt the block, ran every own check, the three
sign-off runs as a release and the three read-backs, and ended with exit 0.
Each run compared every figure with ``runs/signoff.csv``::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_1g1: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The hand-off files that stay build outputs, from the build of the record run:

============ ============ ================================
File         Bytes        MD5
============ ============ ================================
``spc.gds``  120,529,988  ``5bcbc17d28e875f2f832deb51b34ad71``
``spc.v``    7,544,373    ``06785ccc08e1c9e404885c26c0c5ebe2``
``spc.spef`` 127,557,779  ``b6b5b4fed347489df390e8bc3a9e3f0b``
============ ============ ================================

The GDS carries the date of its writing in its header, so a rebuild gives
another checksum for the same layout.

DRC
~~~

Each sign-off run draws the kit's deck on 77 of the die's 384 windows of
10 um. The record run's draw (seed 0) found no judged marker; 80,947 markers
lie in the 14 rules that stock blocks break too. The layout was then drawn
with the nine other seeds of release 1.2 on the working build, whose DEF is
the same file as the record run's, each in a folder of its own, three side by
side with two threads each::

   signoff run signoff/spc.toml --only drc --seed N -j 2 --out DIR/seed_N

Every draw passed with no marker in a rule that stock blocks keep (79,038 to
81,720 stock markers a draw). They took 25 to 43 minutes each beside the
sign-off runs. The ten draws cover 248 of the 384 windows (64.6%), north row
first, with the number of draws that covered each
(``scripts/drc_windows.py``)::

   drc windows: 248 of 384 windows drawn at least once (64.6%)
     15 ..1.1.251112122..3111..1
     14 .....11642411454323.11.1
     13 .....1..11..122111.....1
     12 ..1.12...12..14......2.1
     11 1...1...14...24.1...1...
     10 2....2..131..12...1.....
      9 121.251..12..22.......1.
      8 .76234...4...11.1...161.
      7 147.13..221..142..2..442
      6 474113....1.112..13.11.1
      5 457226144212345.3341334.
      4 256788597154744545527521
      3 ...64588545543353554652.
      2 1..36687435441.336464523
      1 112687744.124..434633764
      0 112723334.14...43512225.

The same ten seeds covered 255 windows of the release 1.3 layout. The 136
windows that no draw covered, mostly over the SRAMs and along the die's north
edge, were not checked.

What failed or was not done
---------------------------

* No RTL changed, so the plan's fixes for the port paths (a register at the
  pin with the logic behind it) and for the compares (match flops) were not
  built. Every failing endpoint of the baseline was an input that already
  goes straight into its register, and the compares kept +24.5 ps at
  0.909 ns. The match flops' rules were model-checked for a later change.
* The first two layouts failed at the footprint and the skew limit before
  the third passed; each failure and its cause are above.
* The ECO's margins (8 ps for setup, 7 ps for hold) come from the
  differences seen between its session and sign-off on these layouts, not
  from a derivation, and hold at FF keeps 6.1 ps in sign-off.
* The pipeline model took 289 s of its 300 s limit on a loaded machine.
* DRC covers 248 of the 384 windows; 136 were not drawn.
* Slacks through the SRAMs and the power figures rest on the typical-only
  SRAM views and are estimates.
