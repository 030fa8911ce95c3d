Trial top level
===============

This is the project's trial of its own hand-off views. A top level of two
``spc`` instances is built from the views alone, routed with the project's
router and timed at SS and FF with the block's timing models. It is not the
top-level team's acceptance of the abstract, which stays open.

The runs below used the work tree of commit ``5c25d96`` with the trial's
scripts, before their commit, in a build folder of their own. Each trial took
16 to 26 s on two threads. The passing run reproduces with::

   make trial-top BUILD=<folder> TRIAL_VIEWS=<hand-off folder>

.. image:: trial_top.png
   :width: 600

The picture is the routed top of the passing run (``make trial-top-image``):
the two instances with the M9 straps over them, the registers along their
edges and the clock wiring in the channels. The rails and the M7 and M8 straps
are left out.

The trial
---------

``scripts/trial_top.py`` writes the top's netlist, pin list and constraints
from ``spc.lef``, ``spc_ss.lib``, ``spc_ff.lib`` and the functional hand-off
SDC of each corner. Each input pin of each instance is driven by a register
(``DFFHQNx2_ASAP7_75t_R``) whose output also feeds its own D, and each output
pin is captured by a register (``DFFHQNx1_ASAP7_75t_R``). That gives 1,800
registers. The ``ring_node_id`` bits are tied by tie cells to node 1 on
``spc_0`` and node 2 on ``spc_1``, and ``clk`` and ``ring_clk`` come from the
top's two ports. The block's database, netlist and parasitics are not read.

The layout scripts in ``trial/`` then build the top:

* The die is 532.332 x 193.590 um. Both instances are placed ``R0``, at
  (17.28, 17.28) and (276.48, 17.28) um, so they stand 259.2 um (twelve M9
  pitches) apart with a channel of 17.28 um around them.
* Every register stands 1.5 um outside the edge that its pin sits on, level
  with the pin. Legalization moved none of them more than 0.7 um.
* The grid has rails on M1 and M2, an M7 strap under every M9 strap, M8 straps
  every 5.4 um in the channels and M9 straps 1.6 um wide every 21.6 um with
  ``VSS`` 8.64 um and ``VDD`` 19.44 um from each instance's west edge, which
  are the pitch and offset of *Shader program cache: integration notes*,
  section Power. The grid stops short of the instances, so each M9 strap is
  carried across the instance on its supply pin's track.
* The clock ports sit on the south edge midway between the instances' clock
  pins. The tree builder reads each instance's clock tree from the model's
  clock tree arcs, so it taps the instance's ``clk`` pin at the southwest
  corner early and clocks the registers about one block insertion delay later.
* Signals route on M2 to M7 and the clock trees on M4 to M7.
* Each corner is timed in a session of its own on the extracted top, with the
  hand-off SDC's periods, 35 ps setup and 8 ps hold uncertainty and its 5%
  derates, on the top's own cells and wires and on the instances as the notes
  say. ``scan_en`` is held low by case analysis.

``scripts/check_trial_top.py`` then reads the routed DEF, the abstract, the
router's violation count and the timing reports, and fails on any finding.

Pins reached
   A wire of the pin's net lies on the pin's shape on the pin's own layer.
Pins under obstruction
   The abstract's obstruction on the pin's layer overlaps the pin's shape. In
   these runs the router reached such pins with no violation, but a router that
   honours the obstruction, or a check of the wires against the abstract, would
   find a short. The check counts it as a finding.
Supply pins joined
   A top M9 strap of the same net lies on the supply pin's shape, and no part
   of it over the instance meets the abstract's M9 obstruction.
Slack
   The setup and hold slack at every timed pin, which is the worst path through
   it from the top's register through the model's arc or back, by port group,
   direction and corner. A pin with no constrained path is a finding.

Runs
----

======================== ============ ============ ============ ============ ============ ======
Views and placement      Pins reached Pins under   Router       Supply pins  Worst SS     Result
                                      obstruction  violations   joined       setup slack
======================== ============ ============ ============ ============ ============ ======
Reworked abstract,       router       --           --           --           --           FAIL
origins at 16.2 um       stopped
Release 1.0 views        1816 of 1816 1816         42           0 of 42      +447.3 ps    FAIL
Reworked abstract        1816 of 1816 0            0            42 of 42     +446.3 ps    pass
======================== ============ ============ ============ ============ ============ ======

The first placement put the instances' origins at 16.2 um. That is not a
multiple of the 0.048 um pitch of the top's M4 and M5 tracks, so the block's
pins, which sit on the block's own tracks, fell between the top's. The router
found no way into any pin, on the release 1.0 views and on the reworked
abstract alike::

   [ERROR DRT-0073] No access point for spc_0/axi_araddr[0] (spc). 1816 pins have none

This was a fault of the trial. The origins now sit on multiples of 0.432 um in
x and 2.16 um in y, which keeps the pins on the top's tracks and the edges on
the site and row grid. *Shader program cache: integration notes* does not say
that an instance's origin must keep its pins on the top's tracks.

On the release 1.0 views the trial fails, as it must. The abstract obstructs
M1 to M9 over the whole die, the pin shapes included, and its M9 supply pins
stop 2.151 um short of the north and south edges. The router reached all 1,816
signal pins through the obstruction over their shapes, which the check counts
as 1,816 pins under obstruction. Every M9 strap carried onto a supply pin
crosses the M9 obstruction, so no supply pin is joined, and the router reports
each strap as a short with the instance::

   violation type: Short
      srcs: net:VSS inst:spc_0
      bbox = (25.1200, 17.2800) - (26.7200, 176.3100) on Layer M9

This is design review finding PR-4. The run stays as the trial's demonstration
on a bad view, and ``make trial-top TRIAL_VIEWS=<release 1.0 hand-off folder>``
repeats it.

The reworked abstract cuts the M4 and M5 obstructions open at each signal pin
and its corridor to the edge, obstructs M8 over the whole die, and leaves a
corridor 3.6 um wide in the M9 obstruction over each supply pin, from the south
edge to the north edge. Its supply pin shapes still run from y = 2.151 um to
y = 156.879 um, but the carried straps now meet no obstruction. Its models and
SDC are those of release 1.0, and the abstract's SHA-256 begins ``2bd44264``.
The trial passes on it::

   check trial: pins reached 1816 of 1816, 0 under the abstract's obstruction
   check trial: router violations 0
   check trial: supply pins joined 42 of 42
   check trial: pass

Slack by port group
-------------------

Worst slack in ps of the passing run, over both instances. Every figure rests
on the abstract and the timing models, so it is an estimate. The models leave
out the constant AXI outputs, ``axi_rresp[0]`` and ``scan_en``, the notes tie
``ring_node_id`` and leave it untimed, and the resets have setup arcs alone.

=========== ========= ========= ========= ========= =========
Port group  Direction SS setup  SS hold   FF setup  FF hold
=========== ========= ========= ========= ========= =========
``hdl_*``   input     +573.2    +176.8    +840.9    +67.0
``hdl_*``   output    +603.1    +274.9    +853.3    +119.7
``dsp_*``   input     +446.3    +141.8    +776.7    +43.1
``dsp_*``   output    +690.5    +47.4     +872.5    +24.7
``ret_*``   input     +564.1    +135.0    +841.3    +41.8
``ret_*``   output    +743.6    +153.9    +909.7    +73.5
``axi_*``   input     +685.3    +162.8    +893.4    +51.5
``axi_*``   output    +696.2    +86.7     +887.3    +39.8
``upl_*``   input     +614.6    +166.1    +854.0    +57.0
``upl_*``   output    +762.1    +125.9    +916.9    +51.9
ring        input     +4177.4   +120.2    +4580.8   +36.1
ring        output    +4716.6   +79.7     +4841.4   +32.0
``scan_*``  input     +664.6    +141.4    +882.4    +46.6
``scan_*``  output    +673.0    +89.1     +869.9    +39.7
resets      input     +846.7    --        +966.5    --
=========== ========= ========= ========= ========= =========

In a probe outside the make rules, OpenROAD's own timer read the routed top
with the same models, constraints and parasitics and gave the setup and hold
slack of five pins (``hdl_valid``, ``dsp_ready``, ``dsp_data[5]``,
``axi_rdata[100]`` and ``ring_out_data[3]``) within 0.2 ps of the trial's.

The slack of the release 1.0 run differs from these by at most 4.5 ps, because
the timing does not depend on the obstructions. Every register stands next to
its pin, so the top uses little of each port budget. The AXI output setup at SS
is timed from the model, so the notes' 10.6 ps correction for the hand-off SDC
does not apply.

The notes ask for the neighbours to be clocked at the block's mean register
arrival. The tree builder balanced the registers against the models' clock
tree arcs instead, and the registers came within 11.1 ps of that mean:

=============== ========== =============== =============== ===============
Clock           Corner     Mean of the     Registers after Registers after
                           block's         the pin,        the pin,
                           registers       ``spc_0``       ``spc_1``
=============== ========== =============== =============== ===============
``clk``         SS         244.8 ps        239.7 ps        248.5 ps
``clk``         FF         164.7 ps        153.6 ps        159.5 ps
``ring_clk``    SS         108.1 ps        97.2 ps         100.0 ps
``ring_clk``    FF         71.9 ps         62.0 ps         62.5 ps
=============== ========== =============== =============== ===============

Bad views
---------

``make test-trial-top TRIAL_VIEWS=<folder>`` runs the trial on edited copies of
the views and passes only when each one fails with its expected message. On
the reworked abstract every case failed as it must (36 s for the three):

====================== ====================================== =============================================
Case                   Edit of the views                      Message
====================== ====================================== =============================================
pin_obstructed         M3, M4 and M5 obstructed over          ``under obstruction: spc_0/hdl_valid: its shape
                       ``hdl_valid`` and 0.6 um around it     lies under the abstract's obstruction on M4``
supply_corridor_closed M9 obstructed across the first VSS     ``not joined: spc_0/VSS at x = 25.920 um: its
                       corridor below the pin                 strap crosses the abstract's M9 obstruction``
clock_period_short     ``clk`` period of the SS hand-off SDC  ``check trial: FAIL ss: dispatch input setup
                       cut from 1111 to 600 ps                slack -31.5 ps``
====================== ====================================== =============================================

In pin_obstructed the router still reached ``hdl_valid`` on M4 from the west,
with no violation. Only the check's own obstruction count catches that case.
In supply_corridor_closed the router also reported the two carried straps as
shorts.

On the views of release 1.1, whose layout was built for 1.0 ns, the trial at
600 ps still met every port group, so clock_period_short passed the trial and
the case failed in CI. The case now cuts the period to 400 ps, where the
trial fails with ``check trial: FAIL ss: dispatch input setup slack
-155.2 ps``.

Not run or not checked
----------------------

* The top-level team's acceptance of the abstract. This trial is the project's
  own.
* No DRC deck or LVS ran on the top. Its only layout check is the router's own
  count, which covers the signal wires and the grid against the abstract.
* The top's grid has no IR analysis, and the trial does not share out the IR
  limit between the levels.
* Only ``func`` was timed. Shift, and the reset pins as asynchronous inputs
  with a bound of their own, were not.
* A router that refuses a wire over an obstruction that covers a pin was not
  tried.
