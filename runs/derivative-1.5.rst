==================================================
North-south derivative of release 1.5
==================================================

1. Result
=========

``ppm_demapper_ns`` is the netlist of release 1.4 laid out in a 2:3
outline of 1,253.04 by 1,882.24 um, long north-south (block specification,
section 14). It keeps the RTL, the synthesized netlist and every target of
release 1.4. The layout of commit ``94c109e``, run ``trial-15``, meets
setup at func ss by +0.143 ns, recovery by +0.345 ns and hold by
+0.125 ns (func, ff), with every slew under 0.5 ns, the latest core sink
at 3.31 ns (shift, ss), the binner and decoder groups 64.9 ps apart at
ss, the port-register spread at 0.341 ns and clock slew at 129 ps (tt). It
draws 48.12 mW on the workload at tt and 100 MHz, with 0.07% of IR drop,
and DRC, LVS, antennas and the density rules are clean. The level-1
outputs of the core tree stand 137 ps apart at ss, against about 100 ps
(section 4). The release run is recorded in ``runs/release-1.5.rst``.
The routed layout is pictured in ``runs/layout_ns.png``, beside the
east-west block's ``runs/layout.png``.

2. Macro arrangements at placement
==================================

Two arrangements were placed from the same netlist, settings and pin
rules, and differ only in the macro rows. In ``kernel_north``, the first
planned, bank 0 of the kernel table stands in row 1 at the north edge and
bank 1 in row 2, both facing band A, and the survivor macros in row 3 at
the south edge face the middle band. In ``kernel_south`` the survivor
macros stand in row 1 facing down into the middle band, and the two banks
face each other across band A between rows 2 and 3. In both the slot input
is fenced at the north end of the channel between the macro columns, the
decision link at its south end, and the west and east pins stand along
the middle band. The runs are ``place-ns-kn`` and ``place-ns-ks``.

The figures are given in the following table, with the east-west block's
placement of release 1.4 beside them. The first two rows are the flow's
repair table at placement (ideal clocks, placement parasitics, ss). The
class rows come from ``scripts/endpoint_table.tcl`` on each saved
placement with ideal clocks, which times the layout after detailed
placement and so reads lower than the repair table. Density is cell area
over free area in tiles of 20 um, and overflow comes from a global route of
a copy of each placement (``scripts/placement_maps.tcl``,
``make -f flow/ns/compare.mk compare``).

===========================================  ==============  ==============  ==============
Figure                                       kernel_north    kernel_south    East-west 1.4
===========================================  ==============  ==============  ==============
Worst slack before repair, ns (missed)       -3.670 (412)    -0.649 (129)    -0.740 (115)
Worst slack after repair, ns (missed)        -0.115 (153)    +0.094 (0)      +0.131 (0)
Trellis loop, ns (missed)                    -0.114 (17)     -0.063 (8)      -0.034 (8)
Trellis feed, ns (missed)                    -0.105 (18)     +0.071          +0.060
Correlator, ns (missed)                      -0.183 (9)      +0.079          +0.121
Kernel read and bank multiplexer, ns         +2.745          +2.005          +2.452
Kernel row into the correlator sums, ns      -0.127 (9)      +0.079          +0.121
Survivor read, ns                            +0.650          +0.146          +0.480
Traceback, ns                                +0.069          +0.146          +0.521
Reset recovery, ns (missed)                  -0.134 (158)    +0.071          +0.169
Slot input into the flux estimator, ns       -0.343 (3)      -0.243 (2)      +0.120
Tiles over 70 % / 80 % density               7.9 / 1.7 %     5.3 / 0.3 %     4.8 / 0.9 %
Highest tile density                         96.4 %          86.9 %          88.8 %
Wire estimate (HPWL)                         2.30 m          2.08 m          1.90 m
Global route overflow, tracks                5,525           1,259           595
Routing estimate, top 1 % of tiles           102 %           92 %            96 %
Farthest core clock sink from the pin        2,335 um        2,387 um        2,292 um
Mean core clock sink distance                951 um          982 um          1,124 um
===========================================  ==============  ==============  ==============

``kernel_south`` is kept. In ``kernel_north`` both kernel rows and band A
lie between the slot input at the north pins and the middle band, and the
placer put the correlator half way, in the channel between the bank 1
macros. Repair spilled its adders over the macros, legalization then
moved 450 cells by more than 50 um, and the row into the correlator, the
trellis feed and the reset recovery of the slot input and correlator
failed. In ``kernel_south`` the slot input, correlator, trellis and
traceback share the middle band, the kernel row crosses bank 0 on the
capture-to-row paths, which keep 6.3 ns, and the row reaches the sums with
+0.079 ns. The clock distances do not tell the two apart. The path that
belongs to the derivative is the slot input into the flux estimator, which
stands in band A with the fetch, 830 um from the slot input (485 um in the
east-west block); repair closes it at the clock tree.

The pictures below are the density (0 to 100 %) and the placer's routing
estimate (0 to 150 %) of each arrangement on one scale, with the standard
cells hidden.

==================  ===========================================  =============================================
Arrangement         Density                                      Routing estimate
==================  ===========================================  =============================================
``kernel_north``    ``runs/ns_kernel_north_density.png``         ``runs/ns_kernel_north_congestion.png``
``kernel_south``    ``runs/ns_kernel_south_density.png``         ``runs/ns_kernel_south_congestion.png``
==================  ===========================================  =============================================

3. Steps
========

The table gives the flow's worst setup slack at func ss after repair at
placement (with the endpoints that missed before repair), after the clock
tree, on global routes and on the routed layout, and the sign-off's setup
and recovery. Each step is a full layout of ``kernel_south``.

=====================================  ===============  ======  ======  ======  ===================
Step                                   Placement        Tree    Global  Routed  Sign-off
                                       ns (missed)      ns      ns      ns      ns
=====================================  ===============  ======  ======  ======  ===================
1 pin buffer at the north-west corner  -0.859 (5,153)   --      --      --      not run
2 reset and clock roots beside the     +0.094 (129)     +0.257  --      +0.128  not run
west pin
3 spare rows by height, 150 um grid    -0.067 (529)     +0.211  +0.126  +0.062  +0.063, +0.285
4 reset levels, logic buffer at the    +0.125 (118)     +0.161  +0.101  +0.080  +0.080, not read
pin, level-0 span 200 um
5 logic buffer's net left to repair    +0.132 (118)     +0.081  -0.514  -0.483  -0.484, not read
6 repeater on the logic net, two       +0.125 (118)     +0.211  +0.125  +0.005  +0.005, +0.821
balance rounds
7 repair aimed 0.1 ns past zero        +0.125 (118)     +0.258  +0.239  +0.143  +0.143, +0.345
=====================================  ===============  ======  ======  ======  ===================

Step 3 was the first layout signed off. Every check passed except
``electrical`` and ``record``: 15 pins stood over the 0.5 ns slew limit at
ss. The inputs of the reset tree's roots and of level-1 and level-2
buffers read up to 0.512 ns, on nets that the tree keeps from repair, and
the input of the buffer that carries the reset to the three pins that take
it as data read 0.584 ns. That buffer stood at the centre of its loads,
800 um from the pin buffer, on the net into the roots. The clock pins of
three clock gate copies of the kernel fetch in band A read up to
0.546 ns, behind a level-0 buffer that drove gates 250 um apart across the
flat band. Step 4 gave level 1 of the reset tree 10 sinks and level 2 six,
stood the logic buffer (``buf_8``) beside the pin buffer, and held level 0
of the core clock tree to 200 um and level 1 to 16 sinks. Every clock and
reset pin then met the limit, but the unbuffered wire from the logic
buffer to its loads read 0.976 ns at them. In step 5 that wire was left to
repair, which chained it, and the data input of the SRAM reset
synchronizer missed setup by 0.484 ns. Step 6 put a repeater of the same
master half way along the wire, kept from repair like the rest of the
tree, and every slew and slack passed, with setup at +0.005 ns on the
survivor read from the macros at the north edge into the traceback. Step 7
aimed repair 0.1 ns past zero setup slack, which took setup to
+0.143 ns.

The level-1 outputs of the core tree stayed 130 to 145 ps apart at ss in
steps 3 to 7 (release 1.4: 93 ps). The level-2 outputs lie 340 ps apart,
because the trunks from the west pin to the level-2 buffers differ in
length, and the routes of the cells that the balance changes move the
outputs again. Two rounds of tuning and routing (step 6) took the spread
from 146 to 138 ps on the flow's extraction. On step 7 the tuning itself
ended at 2.250 to 2.384 ns, and the sign-off reads the level-1 outputs
2.251 to 2.388 ns, 137 ps apart. The target of about 100 ps stays open
(section 4).

4. Attempts that failed
=======================

The reset tree placed its pin buffer and roots in a row just inside the
north or south core edge from the pin, and for the west pin that row lay
at the north-west corner, 1,100 um from the pin. The first placements
missed recovery at 5,153 endpoints (-0.859 ns after repair in
``kernel_south``, -1.398 ns in ``kernel_north``). The tree and the clock
roots now stand in a column beside a pin on the west or east edge, and the
north and south cases are unchanged.

The first routed layout held 77 spare groups, 693 cells and 2.27 % of the
planned cells, against the share of 1 to 2 %, and registers of the slot
input lay up to 107.4 um from a group, against the reach of 100 um. The
spare stage samples every other row of the row list for its reach, and
the rows cut by the macros are listed with all first pieces ahead of the
rest, so every channel piece between the macro columns had an odd index
and none was sampled. With every other row taken by height and a grid of
150 um the stage holds 63 groups (567 cells, 1.86 %) and every register
lies within 93 um of a group. A grid of 145 um gave 73 groups, 155 um gave
68 and 160 um gave 72, each over 2 %.

Three attempts on the level-1 spread did not bring it to about 100 ps.
Two rounds of tuning and routing (step 6) took it from 146 to 138 ps on the
flow's extraction and are kept. A routed target raised to the latest output
that every buffer could reach changed nothing, since every buffer could
reach the mean, and neither did a target held within the range that every
buffer reaches, with the kit's slowest delay cell added to the pairs: the
tuning ended at 2.251 to 2.378 ns as before. The buffers behind the
earliest level-2 output took ``clkdlybuf4s25_1`` with a ``buf_16`` master
and stand 80 ps early, and adding ``clkdlybuf4s50_1``, ``dlymetal6s2s_1``,
``dlymetal6s4s_1`` and ``dlygate4sd1_1`` to the pairs left the tuning at
2.256 to 2.372 ns, so the next slower pair still lands further from the
mean. Both changes were taken out. The spread comes from the level-2
outputs, 338 ps apart at ss, since the trunks from the west pin to the
level-2 buffers differ in length, where the east-west block's pin stands
at the middle of its south edge; a balance of level 2 is not built. The
derivative keeps 137 ps, which the insertion cap (3.31 ns at the latest
sink), the group matching (64.9 ps at ss) and the port-register spread
(0.341 ns) absorb.

The endpoint table first read the placements at about -24 ns on the
trellis feed. It set the flag of the constraints that propagates every
clock before reading them, and at placement the clock nets are single
unbuffered nets of about 5,500 sinks, so clock arrivals reached 38 ns. It
now sets the flag only with propagated clocks, and with ideal clocks it
reads a stage database as the flow timed it after detailed placement.
