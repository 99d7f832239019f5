==================================================
First routed layout and whole sign-off
==================================================

1. Result
=========

The layout of commit ``b1e5710`` (RTL unchanged since ``d2efa0b``, outline
of the block specification, section 9.1) was taken through the clock trees,
routing, the ECO repair rounds and the GDS merge, and the whole sign-off run
was made on it in both modes at every corner. It ended in SIGNOFF PASS. The
lines of its report are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS ppm_demapper: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures were recorded in ``runs/signoff.csv``. The slack by mode and
corner is given in the following table, with extracted parasitics and 5%
OCV.

=======  ==========  ==========  ==========
Mode     Corner      Setup ns    Hold ns
=======  ==========  ==========  ==========
func     ss          +0.145      +0.448
func     tt          +1.935      +0.254
func     ff          +2.445      +0.136
shift    ss          +3.816      +0.544
shift    tt          +8.110      +0.254
shift    ff          +9.757      +0.136
=======  ==========  ==========  ==========

2. Runs that led to it
======================

Four layouts were signed off in turn, each fixing what the previous run
showed. The changes and their effect are listed below.

===  ===================================================  ======================================
Run  Failing items                                        Fix in the next layout
===  ===================================================  ======================================
1    drc ``npc.2``, 6 markers at ``and2_0``               ``and2_0`` swapped for ``and2_1`` from
                                                          the clock tree on, barred from repair
2    electrical, clock root slew 0.516 ns in shift at ss  pin buffer on the clock port
3    electrical, one repeater at 0.5005 ns in func, and   slew repaired 5% inside the limit;
     ``scan_out`` ports at 0.551 ns in shift (20 fF)      scan outputs given the shift load in
                                                          func mode too
4    none; utilization 49.6% against 45%                  outline sized with the measured growth
5    none (this run, at 44.8%)                            --
===  ===================================================  ======================================

The fourth layout passed as well, but the routed design measured 49.6% by
the floorplan's definition of utilization, because the 32% growth allowed
over the netlist left out most of what the clock tree (1,370 clock gate
copies) and the routed repair add. The outline was recomputed with the 46%
measured there, and the fifth layout measures 44.8%.

3. Clock trees and power
========================

Insertion delay at the latest sink was 2.84 ns for ``core_clk`` and 1.39 ns
for ``fabric_clk`` (shift mode, ss), against the 3.5 ns budget. Sign-off gave
0.65 ns of clock skew and passed its port-register check. Power on the
workload was 57.2 mW, of which 39.3 mW is the SRAMs at the locked 5 mW each
plus their Liberty figures, and the static IR drop was 0.15% (2.7 mV) with
the grid fed at the met5 strap ends on the west and east edges. SRAM figures
rest on a typical-only view and are estimates.

4. Not run or not met
=====================

The project's own equivalence run of the routed netlist against the RTL
ended undecided at its 1,800 s budget, with 355 compare points open. The
sign-off's own ``equiv`` (routed against synthesized netlist) and ``rtl``
checks passed. Density rules were not checked by the DRC run, and metal fill
was not added.

5. Rebuild from a clean checkout
================================

``make signoff`` was run in a fresh clone of commit ``b1e5710``, from an
empty build folder. It rebuilt the netlist, layout and GDS, passed every
project check and refused each bad input, and the whole sign-off run passed
29 checks. It failed only on ``record``, because that commit did not yet
carry ``runs/signoff.csv``, and on the project's equivalence run of the
routed netlist, which is listed in ``signoff/pending``. ``lock`` was not
applicable there, since the clone had no locked files beside it.
