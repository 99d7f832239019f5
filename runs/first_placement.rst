==================================================
First floorplan and placement
==================================================

1. Outline
==========

The outline was computed from the first synthesis of commit ``d2efa0b`` by
the floorplan's definition of utilization (standard-cell area over core area
less the macros), with 32% of growth allowed for taps, repair buffers and the
clock tree over the netlist with scan flops. The figures are given below.

=======================  ============================
Item                     Value
=======================  ============================
Netlist cell area        317,820 um2, plus 33,202 for scan flops
Core                     1,804.58 x 1,204.96 um (3:2)
Die                      1,824.82 x 1,226.72 um, 2,238,543 um2
Macro gaps               G1 101.66 um, G2 202.86 um, edges 30.36 um
Planned utilization      45.0 %
Placed utilization       43.0 % (443,381 of 1,030,171 um2)
=======================  ============================

2. Timing after placement
=========================

Placed timing at ``ss_100C_1v60`` with placement parasitics and ideal clocks
is given below.

==============  ========  ========  =========
Clock           WNS ns    TNS ns    hold ns
==============  ========  ========  =========
``core_clk``    +0.037    0.000     +0.259
``fabric_clk``  +6.823    0.000     +0.238
==============  ========  ========  =========

Both clocks are within the 5% target of the trial netlist (-0.63 ns and
-1.0 ns). The worst path runs from ``u_trellis.g_boundary[5].low_bits[2]``
through the blocking boundary and the first compare round to
``u_trellis.finalist_gap[0][1][1][12]``, about 11 ns of logic. It is the
first to watch once the clock tree adds skew.

3. Scan and checks
==================

Eight chains were stitched by location: seven of 738 or 739 flops on
``core_clk`` and one of 135 on ``fabric_clk``, 5,306 flops in all. The
floorplan check passed and refused a copy of the placement with two macros
turned to MX. Equivalence of the placed, stitched netlist with the RTL passed
with ``scan_en`` held at 0 and the scan outputs left out.

4. Not run
==========

Clock tree, routing, shift-mode timing and hold repair were not run at this
stage.
