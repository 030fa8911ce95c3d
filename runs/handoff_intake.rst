Hand-off intake
===============

This run read the hand-off views as the GPU top level will, measured the clock
entry at three corners and generated the pin table. It used the build of
commit ``c0c37af`` (frozen RTL, the layout of run *Sign-off pass* rebuilt),
copied into a build folder of its own. The hand-off folder was filled by the
``handoff`` rule's copy of the layout's views, not by ``make handoff``, because
every stage's stamp holds its folder's path and the copy would have rebuilt
the whole layout. The views held SS and FF timing models. No TT model existed
yet.

Intake check
------------

``make check-handoff BUILD=<folder> HANDOFF_STEP=`` passed on the views::

   check handoff: the layout tool read spc.lef with the kit's technology and spc_ff.lib, spc_ss.lib
   check handoff: abstract size 238.572 x 159.030 um, frozen outline 238.572 x 159.030 um
   check handoff: spc_ff.lib (library spc_ff): 908 pins, 1329 arcs
   check handoff: spc_ss.lib (library spc_ss): 908 pins, 1329 arcs
   check handoff: 908 port bits in the netlist, compared with abstract, spc_ff.lib, spc_ss.lib
   check handoff: 20 buses, widths compared in 2 models
   check handoff: signal pins by planned edge: west 35, north 390, east 342, south 141
   check handoff: clk enters on the south edge at x 5.244 um
   check handoff: VDD has 10 shapes on M9
   check handoff: VSS has 11 shapes on M9
   check handoff: obstructions checked on every layer up to M7
   check handoff: note: 908 pin shapes lie under the obstruction of their own layer, so the top level's router must reach them from the outline
   check handoff: PASS

``make test-check-handoff BUILD=<folder> HANDOFF_STEP=`` built each case of
``tests/cases/handoff`` from the good views and passed. Every edited copy
failed with its expected message:

==================== ======================================= ==================================================
Case                 Edit                                    Message
==================== ======================================= ==================================================
good                 none                                    ``check handoff: PASS``
pin_on_north         ``hdl_valid`` moved to the north edge   ``hdl_valid is on the north edge, planned west``
pin_above_m7         ``dsp_valid`` moved to M8               ``dsp_valid is on M8, above M7``
clock_moved          ``clk`` moved to x = 60 um              ``clk is at x 60.012 um, not within 10 um of the
                                                             southwest corner``
obstruction_gap      M3 obstruction stops at y = 150 um      ``M3: the obstruction leaves 2154.305 um2 open
                                                             outside the pins``
outline_changed      abstract 160.002 um tall                ``abstract size 238.572 x 160.002 um differs from
                                                             the frozen outline``
model_missing_pin    ``ret_valid`` taken out of the SS model ``spc_ss.lib: ret_valid is missing (the netlist
                                                             has it)``
model_missing_arc    hold arc of ``dsp_ready`` taken out of  ``spc_ff.lib: dsp_ready lacks hold_rising from
                     the FF model                            clk``
model_missing_corner FF model left out                       ``no FF timing model``
model_no_insertion   ``max_clock_tree_path`` of ``clk``      ``spc_ss.lib: clk lacks its max_clock_tree_path
                     taken out of the SS model               arc``
pin_direction        ``hdl_ready`` made an input in the      ``abstract: hdl_ready is input, the netlist has
                     abstract                                output``
bus_width            ``hdl_addr`` bus type 31 bits wide in   ``spc_ss.lib: bus hdl_addr is 31 bits wide
                     the SS model                            (38:8), the netlist has 32``
supply_off_m9        ``VDD`` straps moved to M8              ``supply pin VDD is on M8, planned M9 alone``
==================== ======================================= ==================================================

The missing hold arc was reported twice, once against the required arcs and
once against the SS model, which has it.

The first run of pin_direction passed, which showed a fault of the check. The
layout tool overwrites an abstract pin's direction with the timing model's when
it reads the model, so the read-back saw ``hdl_ready`` as an output. The
read-back script now writes the abstract before it reads any model, and the
case fails as it should. Note that a top level that reads the abstract and the
models together in this tool will not see a wrong direction in the abstract.

The abstract obstructs M1 to M9 over the whole die, the pin shapes included.
The check accepts that, because the pins lie on the outline. In a probe
outside the repository, the router of the layout tool reached four edge pins
of one instance of the abstract with no violation: ``hdl_valid`` and
``hdl_ready`` on M4 on the west edge, ``dsp_valid`` on M4 on the east edge and
``clk`` on M5 on the south edge. That probe covered
one router and four pins, so a top level whose router needs a cut-out around
each pin would still fail on this abstract.

Clock entry
-----------

``make clock-entry BUILD=<folder> FINAL_STEP=`` read the final database at each
corner alone, with the extracted parasitics, the functional constraints and
their 5% derates, and the SRAMs' typical views::

   clock trunk: clock_trunk_0      33.2 ps
   clock trunk: clock_trunk_1      79.9 ps
   clock report: clk: 9159 registers and 13 macro pins
   clock report: clk: insertion 279.0 ps at u_lookup.u_upload.g_entry\[14\].entry_addr\[10\]$_DFF_P_/CLK (limit 350)
   clock report: clk: skew 31.7 ps, earliest u_output.u_buffer.g_store\[5\].payload_q\[233\]$_DFF_P_/CLK at 247.3 ps (limit 80)
   clock report: PASS

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
``clk`` at ``clock_trunk_0``   33.2 ps    22.9 ps    17.9 ps
``clk`` at ``clock_trunk_1``   79.9 ps    61.4 ps    52.0 ps
``clk`` insertion delay        279.0 ps   216.8 ps   184.4 ps
``clk`` skew                   31.7 ps    26.1 ps    24.8 ps
``ring_clk`` insertion delay   114.0 ps   89.6 ps    77.6 ps
``ring_clk`` skew              6.7 ps     7.7 ps     8.9 ps
============================== ========== ========== ==========

The SS figures equal those of run *Sign-off pass*. ``clk`` enters on M5 at
(5.244, 0.042) um, and its first buffer, ``clock_trunk_0``, stands directly
above the pin.

Pin table
---------

``make pin-table BUILD=<folder> FINAL_STEP=`` wrote the pin table from the
final DEF (908 signal pins and two supply pins). Every signal pin's edge, order,
layer and centre equals the pin stage's ``pin_order.csv``.

Not run or not checked
----------------------

* The top-level team has not accepted the abstract, and no top level has been
  laid out or timed with it.
* The intake check reads no SDC, GDS or SPEF. The constraints of each mode are
  checked by their own rules.
* ``make signoff`` with the intake check among its prerequisites has not been
  run end to end. The intake check follows ``handoff`` in a dry run of
  ``make check-handoff``. Note that ``make -n signoff`` is not a dry run: its
  recipe calls ``$(MAKE)``, so make runs the whole recipe, the sign-off command
  included.
* The check judges pin shapes by edge and layer, not their width, spacing or
  access against the top level's rules.
