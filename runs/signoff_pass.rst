Sign-off pass
=============

``make signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit
``fa35a08``. It rebuilt the block from the frozen RTL to GDS and the hand-off
views in about eight minutes, ran the project's own checks, and then the
complete sign-off run, 35 minutes in all::

   clock report: PASS
   clock report: PASS
   own-checks: PASS
   SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``. Both modes were timed at
SS, TT and FF with extracted parasitics, 5% OCV and 10% on the SRAMs'
typical-only views, so every slack that touches an SRAM is an estimate.

==================== ========== ==========
Mode and corner      Setup (ns) Hold (ns)
==================== ========== ==========
func SS              +0.124     +0.029
func TT              +0.266     +0.015
func FF              +0.322     +0.004
shift SS             +5.506     +0.029
shift FF             +5.718     +0.004
==================== ========== ==========

======================================= ==================
Figure                                  Value
======================================= ==================
Synthesized cells                       47,848
Placed standard cells                   56,242
Cell area                               8,161 um2
Die                                     238.572 x 159.030 um
Utilization at sign-off                 57.4%
Clock latency and skew (sign-off, SS)   263 ps, 28.6 ps
Clock insertion and skew (own, SS)      279.0 ps, 31.7 ps
``ring_clk`` insertion and skew (own)   114.0 ps, 6.7 ps
Clock-pin slew                          31.7 ps
Port skew                               10.1 ps
SLVT share                              2.9%
Static IR drop, worst rail              1.57% (11.0 mV)
Power on the workload                   61.9 mW
Router violations, DRC markers          0, 0
Hit latency, program interval           6 cycles, 4.0 cycles
======================================= ==================

The own clock report counts the macros' clock pins and reads 16 ps more
insertion than sign-off's latency, which is taken over registers alone. The
own checks also passed: the scan shift through all 16 chains of the final
database, the four-state reset check, the SLVT share and the floorplan and
scan targets.

What the run leaves out, as its notes say: the DRC deck ran on 77 of the
die's 384 windows, power and IR rest on the SRAMs' Liberty and the limits'
macro powers, the crossing check is structural only, and the equivalence and
RTL comparison hold ``scan_en`` at 0. Hold at FF has 3.6 ps of margin.
