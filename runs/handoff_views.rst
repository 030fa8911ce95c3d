Hand-off views
==============

This run rebuilt the hand-off constraints and timing models from the frozen
design's final layout and read them back in the layout tool's timer. It used
the layout of commit ``c0c37af`` as the project's main build folder held it,
copied into a build folder of its own, and a sign-off timing run
(``signoff run signoff/spc.toml --only slack -j 2``) on the same layout, which
passed with a worst setup slack of +0.124 ns and hold slack of +0.004 ns. The
views were written with ``make handoff VIEWS_STEP=`` and ``-o layout-gds``,
because the working tree held RTL edits of other work that would have started
a new synthesis.

Cause
-----

The hand-off SDC used to be the layout tool's own copy of the block's
constraints. Its port budgets named internal register clock pins as reference
pins, which a top level that reads the block through its timing model does not
have, and the block's constraint files source a helper of the sign-off
installation. Only SS and FF models existed.

Fix
---

``scripts/handoff_sdc.tcl`` now runs the block's constraints in plain Tcl and
writes one file for each mode and corner, on ports and clocks alone. A session
of the layout tool at each corner first measures the early and late arrival of
the register nearest the mean, which the writer adds to every port budget. A
second session at each corner writes the timing model from those constraints
without their driving cells. The TT model is new. The measured arrivals:

=============================================== =============== =============== ===============
Arrival after the pin's edge                    SS              TT              FF
=============================================== =============== =============== ===============
``clk``, mean over 9,172 registers              241.9 ps        187.1 ps        158.3 ps
``clk``, register nearest the mean, early, late 224.2, 259.6 ps 173.9, 200.2 ps 147.1, 169.5 ps
``ring_clk``, mean over 142 registers           104.5 ps        82.1 ps         71.0 ps
``ring_clk``, register nearest the mean,        95.9, 113.2 ps  75.6, 88.7 ps   65.4, 76.6 ps
early, late
=============================================== =============== =============== ===============

Constraints read back
---------------------

``make check-handoff-sdc`` read all six files with the hand-off netlist and
SPEF. Each loaded without an error, a constraint message or a ``check_setup``
finding::

   pass  .../handoff/spc_func_ss.sdc: 61 constraints on ports, clocks and library cells only
   handoff timing: 180 worst port slacks compared, differences -19.7 to +7.4 ps (allowed -25 to +10 ps), table in .../comparison.tsv
   pass  hand-off constraints reproduce sign-off's port slacks

The tables give the worst slack in ps of each port group, read here (Input,
Output) and in the sign-off run, with the difference. Ring node id and the
resets have no budget and are bounded by a maximum delay of one ``clk`` period,
which sign-off reads without hold.

``func`` at SS:

============ ===== ========= ========= ====== ========= ========= ======
Ports        Check Input     Sign-off  Diff   Output    Sign-off  Diff
============ ===== ========= ========= ====== ========= ========= ======
handle       setup +248.5    +262.2    -13.7  +324.3    +324.9    -0.6
handle       hold  +65.4     +78.2     -12.8  +268.3    +268.5    -0.2
dispatch     setup +188.2    +186.0    +2.2   +291.9    +299.0    -7.1
dispatch     hold  +39.8     +36.0     +3.8   +130.9    +129.1    +1.8
retire       setup +244.0    +244.8    -0.9   +357.4    +360.2    -2.8
retire       hold  +43.0     +40.9     +2.1   +173.6    +171.4    +2.2
AXI          setup +215.2    +211.0    +4.2   +160.2    +163.8    -3.6
AXI          hold  +49.5     +43.8     +5.6   +175.0    +174.0    +1.0
upload       setup +189.2    +187.3    +1.9   +191.8    +197.9    -6.0
upload       hold  +54.2     +48.0     +6.2   +221.8    +220.8    +1.0
ring         setup +2338.2   +2357.9   -19.7  +2727.3   +2739.5   -12.2
ring         hold  +45.8     +44.1     +1.6   +137.5    +135.3    +2.2
ring node id setup +1049.9   +1050.0   -0.2   --        --        --
scan         setup +408.3    +405.3    +3.0   +170.9    +172.9    -2.0
scan         hold  +31.0     +28.6     +2.3   +161.9    +160.1    +1.8
resets       setup +985.2    +992.8    -7.5   --        --        --
============ ===== ========= ========= ====== ========= ========= ======

``func`` at TT:

============ ===== ========= ========= ====== ========= ========= ======
Ports        Check Input     Sign-off  Diff   Output    Sign-off  Diff
============ ===== ========= ========= ====== ========= ========= ======
handle       setup +392.8    +400.4    -7.7   +448.9    +449.4    -0.5
handle       hold  +42.6     +49.8     -7.1   +178.7    +180.0    -1.2
dispatch     setup +323.1    +319.6    +3.5   +405.4    +410.4    -4.9
dispatch     hold  +22.2     +18.0     +4.2   +84.0     +83.4     +0.6
retire       setup +349.8    +349.1    +0.7   +433.1    +435.9    -2.8
retire       hold  +26.4     +23.5     +2.9   +111.4    +110.5    +0.9
AXI          setup +293.2    +286.9    +6.3   +263.4    +265.9    -2.5
AXI          hold  +24.5     +19.0     +5.5   +121.5    +122.5    -1.1
upload       setup +280.9    +278.2    +2.7   +283.5    +287.8    -4.3
upload       hold  +31.6     +25.4     +6.2   +146.3    +146.4    -0.2
ring         setup +2545.4   +2557.9   -12.5  +2812.1   +2819.3   -7.1
ring         hold  +23.9     +23.0     +1.0   +88.9     +87.7     +1.2
ring node id setup +1072.0   +1072.0   +0.0   --        --        --
scan         setup +484.1    +480.8    +3.4   +308.5    +310.1    -1.6
scan         hold  +22.0     +14.6     +7.4   +105.4    +104.8    +0.6
resets       setup +1028.9   +1034.3   -5.3   --        --        --
============ ===== ========= ========= ====== ========= ========= ======

``func`` at FF:

============ ===== ========= ========= ====== ========= ========= ======
Ports        Check Input     Sign-off  Diff   Output    Sign-off  Diff
============ ===== ========= ========= ====== ========= ========= ======
handle       setup +471.9    +475.6    -3.6   +517.9    +516.6    +1.3
handle       hold  +23.2     +26.6     -3.4   +126.8    +127.0    -0.3
dispatch     setup +394.7    +392.1    +2.6   +468.9    +471.1    -2.2
dispatch     hold  +11.0     +8.3      +2.8   +57.7     +55.9     +1.8
retire       setup +403.8    +403.4    +0.4   +475.8    +476.8    -1.0
retire       hold  +14.3     +12.1     +2.2   +77.1     +75.4     +1.8
AXI          setup +333.0    +328.4    +4.6   +321.9    +322.3    -0.4
AXI          hold  +9.9      +6.1      +3.8   +89.0     +88.8     +0.2
upload       setup +327.9    +326.1    +1.8   +335.0    +336.8    -1.8
upload       hold  +18.8     +14.2     +4.6   +103.1    +102.3    +0.8
ring         setup +2655.0   +2663.9   -8.9   +2859.0   +2863.6   -4.6
ring         hold  +12.1     +11.2     +0.8   +61.1     +60.2     +0.9
ring node id setup +1080.8   +1080.9   -0.1   --        --        --
scan         setup +523.3    +520.9    +2.4   +384.6    +384.3    +0.3
scan         hold  +9.7      +3.6      +6.1   +73.8     +72.1     +1.7
resets       setup +1050.6   +1053.8   -3.3   --        --        --
============ ===== ========= ========= ====== ========= ========= ======

``shift`` at SS:

============ ===== ========= ========= ====== ========= ========= ======
Ports        Check Input     Sign-off  Diff   Output    Sign-off  Diff
============ ===== ========= ========= ====== ========= ========= ======
handle       setup +9137.5   +9151.2   -13.7  +9213.3   +9213.9   -0.6
handle       hold  +65.4     +78.2     -12.8  +268.3    +268.5    -0.2
dispatch     setup +9077.2   +9075.0   +2.2   +9180.9   +9188.0   -7.1
dispatch     hold  +39.8     +36.0     +3.8   +130.9    +129.1    +1.8
retire       setup +9133.0   +9133.8   -0.9   +9246.4   +9249.2   -2.8
retire       hold  +43.0     +40.9     +2.1   +173.6    +171.4    +2.2
AXI          setup +9104.2   +9100.0   +4.2   +9049.2   +9052.8   -3.6
AXI          hold  +49.5     +43.8     +5.6   +175.0    +174.0    +1.0
upload       setup +9078.2   +9076.3   +1.9   +9080.8   +9086.9   -6.0
upload       hold  +54.2     +48.0     +6.2   +221.8    +220.8    +1.0
ring         setup +7338.2   +7357.9   -19.7  +7727.3   +7739.5   -12.2
ring         hold  +45.8     +44.1     +1.6   +137.5    +135.3    +2.2
ring node id setup +9938.9   +9939.0   -0.2   --        --        --
scan         setup +5741.7   +5738.7   +3.0   +5504.3   +5506.3   -2.0
scan         hold  +31.0     +28.6     +2.3   +161.9    +160.1    +1.8
resets       setup +9874.2   +9881.8   -7.5   --        --        --
============ ===== ========= ========= ====== ========= ========= ======

``shift`` at TT:

============ ===== ========= ========= ====== ========= ========= ======
Ports        Check Input     Sign-off  Diff   Output    Sign-off  Diff
============ ===== ========= ========= ====== ========= ========= ======
handle       setup +9281.8   +9289.4   -7.6   +9337.9   +9338.4   -0.5
handle       hold  +42.6     +49.8     -7.1   +178.7    +180.0    -1.2
dispatch     setup +9212.1   +9208.6   +3.5   +9294.4   +9299.4   -4.9
dispatch     hold  +22.2     +18.0     +4.2   +84.0     +83.4     +0.6
retire       setup +9238.8   +9238.1   +0.7   +9322.1   +9324.9   -2.8
retire       hold  +26.4     +23.5     +2.9   +111.4    +110.5    +0.9
AXI          setup +9182.2   +9175.9   +6.3   +9152.4   +9154.9   -2.5
AXI          hold  +24.5     +19.0     +5.5   +121.5    +122.5    -1.1
upload       setup +9169.9   +9167.2   +2.7   +9172.5   +9176.8   -4.3
upload       hold  +31.6     +25.4     +6.2   +146.3    +146.4    -0.2
ring         setup +7545.4   +7557.9   -12.5  +7812.1   +7819.3   -7.1
ring         hold  +23.9     +23.0     +1.0   +88.9     +87.7     +1.2
ring node id setup +9961.0   +9961.0   +0.0   --        --        --
scan         setup +5817.5   +5814.2   +3.4   +5641.9   +5643.5   -1.6
scan         hold  +22.0     +14.6     +7.4   +105.4    +104.8    +0.6
resets       setup +9917.9   +9923.3   -5.3   --        --        --
============ ===== ========= ========= ====== ========= ========= ======

``shift`` at FF:

============ ===== ========= ========= ====== ========= ========= ======
Ports        Check Input     Sign-off  Diff   Output    Sign-off  Diff
============ ===== ========= ========= ====== ========= ========= ======
handle       setup +9361.0   +9364.6   -3.6   +9406.9   +9405.6   +1.3
handle       hold  +23.2     +26.6     -3.4   +126.8    +127.0    -0.3
dispatch     setup +9283.7   +9281.1   +2.6   +9357.9   +9360.1   -2.2
dispatch     hold  +11.0     +8.3      +2.8   +57.7     +55.9     +1.8
retire       setup +9292.8   +9292.4   +0.4   +9364.8   +9365.8   -1.0
retire       hold  +14.3     +12.1     +2.2   +77.1     +75.4     +1.8
AXI          setup +9222.0   +9217.4   +4.6   +9210.9   +9211.3   -0.4
AXI          hold  +9.9      +6.1      +3.8   +89.0     +88.8     +0.2
upload       setup +9216.9   +9215.1   +1.8   +9224.0   +9225.8   -1.8
upload       hold  +18.8     +14.2     +4.6   +103.1    +102.3    +0.8
ring         setup +7655.0   +7663.9   -8.9   +7859.0   +7863.6   -4.6
ring         hold  +12.1     +11.2     +0.8   +61.1     +60.2     +0.9
ring node id setup +9969.8   +9969.9   -0.1   --        --        --
scan         setup +5856.7   +5854.3   +2.4   +5718.0   +5717.7   +0.3
scan         hold  +9.7      +3.6      +6.1   +73.8     +72.1     +1.7
resets       setup +9939.5   +9942.8   -3.3   --        --        --
============ ===== ========= ========= ====== ========= ========= ======

The differences below zero come from the reconvergence credit. Sign-off's
budgets start at a reference register whose clock path is shared with the
port's own register, and that shared part's early to late spread is credited
back, which a port delay cannot earn. The handle registers sit beside the
clock root and share only the trunk with the reference register, so they lose
about 13 ps at SS. The layout tool's session and the sign-off run also picked
different registers nearest the mean (``u_output.g_bank_reg[2].data_q[150]``
and ``u_miss.skid_data_q[141]`` at SS), and the hand-off SPEF comes from the
layout flow while sign-off extracts its own. These account for the differences of a few ps
either way. With ``HANDOFF_PESSIMISM=10`` the same check failed on the handle
and ring groups, as it should::

   FAIL  func SS ring input setup: read +2338.2, sign-off +2357.9 ps
   handoff timing: 180 worst port slacks compared, differences -19.7 to +7.4 ps (allowed -10 to +10 ps), table in .../comparison.tsv
   FAIL  hand-off constraints do not reproduce sign-off's port slacks

Timing models read back
-----------------------

``make check-handoff-models`` read each model alone in a top of one instance
under its corner's functional constraints. Every timed port fitted its budget
at all three corners, with 883 setup and 875 hold checks in each model. The
25 pins without arcs are the two clocks, ``scan_en`` (held low), the 21
constant AXI outputs and the unread ``axi_rresp[0]``. Worst slacks in ps:

============== ============ ============= ============ =============
Ports          Input setup  Output setup  Input hold   Output hold
               at SS        at SS         at FF        at FF
============== ============ ============= ============ =============
handle         +248.6       +324.1        +23.1        +126.5
dispatch       +188.3       +291.6        +10.9        +57.5
retire         +244.0       +357.2        +14.2        +77.0
AXI            +215.3       +159.7        +9.8         +88.7
upload         +189.3       +191.3        +18.7        +103.0
ring           +2338.4      +2726.7       +11.7        +61.4
scan           +408.4       +170.4        +9.6         +73.6
============== ============ ============= ============ =============

Port by port, the models' slacks were within -2.1 and +1.8 ps of the netlist's
under the same constraints at every corner, for every budgeted port. That holds
only with the constraints' derates on the instance: without them, the SS
model's outputs came out 20 to 25 ps better than the netlist, because its
clock-to-output arcs do not carry the 5% derates. The reset and ring node id
pins come out 62 to 217 ps better than the netlist, because the models time
them against their clock's period and not against their one-period bound.

Bad inputs
----------

``make test-handoff-timing`` ran both checks on the cases in
``tests/cases/handoff_sdc`` and ``tests/cases/handoff_models``::

   pass  handoff_sdc/internal_pin: FAIL  tests/cases/handoff_sdc/internal_pin/spc_func_ss.sdc: 1 line(s) name internal objects or source another file
   pass  handoff_sdc/unmatched_port:       [WARNING STA-0366] port 'hdl_vaild' not found. Near it: hdl_valid.
   pass  handoff_models/good: pass  tests/cases/handoff_models/good/spc_ss.lib: every timed port fits its budget with the model's arcs
   pass  handoff_models/slow_setup:       hdl_valid (input): setup slack -74.0 ps

Not checked
-----------

* The arrival is measured in ``func`` and used for the ``shift`` files too.
  The clock tree is the same in both modes, and the ``shift`` comparison with
  sign-off passed within the same bounds, but no separate measurement was made.
* The comparison takes sign-off's worst path to each endpoint, and this read's
  worst path through each port. Only the worst of each group is compared.
* The models were not read in a top level with other blocks, and the scan shift
  mode has no model.
* ``make check-handoff-sdc`` needs the output of a sign-off timing run, so in
  ``make signoff`` it can only run after the sign-off command.
