==================================================
x8 derivative of release 1.6
==================================================

1. Result
=========

``ppm_demapper_x8`` is release 1.4's block with its kernel table in four
1024x8 byte lanes, in a 3:2 outline of 1,893.82 by 1,267.52 um with the
pin edges and order of release 1.4 (block specification, section 15). The
layout of commit ``9f6e2a6``, run ``trial-16``, meets setup at func ss by
+0.277 ns, recovery by +0.769 ns and hold by +0.139 ns, with every slew
under 0.5 ns, the latest core sink at 3.29 ns, the binner and decoder
groups 7.7 ps apart at ss, the port-register spread at 0.230 ns
and clock slew at 131 ps (tt). The half-cycle read of word 1 keeps
+2.435 ns on the worst lane at ss. It draws 49.24 mW on the workload
at tt and 100 MHz, with 0.14% of IR drop, and DRC, LVS, antennas and the
density rules are clean. The release run is recorded in
``runs/release-1.6.rst``, and the routed layout is pictured in
``runs/layout_x8.png``.

2. Macro arrangements at placement
==================================

Two arrangements were placed from the same netlist, settings and pin
plan, and differ only in the macro columns. In ``lanes_west``, the first
planned, the four lanes take the west and middle columns (lanes 0 and 1
north, 2 and 3 south) and the survivor macros the east column beside the
traceback, as the banks and survivor macros of release 1.4 do. In
``survivors_west`` the survivor macros take the west column and the lanes
the middle and east columns, nearer the correlator and the trellis. In both
the slot input is fenced at the west end of the channel and the decision
link at its east end, each at least 29,200 um2. The runs are
``place-x8-lw`` and ``place-x8-sw``, at commit ``d0d78ca`` with the spare
settings of ``7bf3aa9``, before the flux estimator's guide.

The figures are given in the following table, with the east-west block's
placement of release 1.4 beside them. The first two rows are the flow's
repair table at placement (ideal clocks, placement parasitics, ss). The
other rows come from ``scripts/endpoint_table.tcl`` and
``scripts/placement_maps.tcl`` on each saved placement with ideal clocks
(``make -f flow/x8/compare.mk compare``). The half-cycle read runs from
each lane's read data to the row register.

===========================================  ================  ================  ==============
Figure                                       lanes_west        survivors_west    East-west 1.4
===========================================  ================  ================  ==============
Worst slack before repair, ns (missed)       -1.054 (731)      -5.648 (486)      -0.740 (115)
Worst slack after repair, ns (missed)        -0.244 (506)      -0.245 (451)      +0.131 (0)
Half-cycle read, lanes 0 to 3, ns            +2.702, +2.729,   +2.278, +1.972,   --
                                             +2.324, +2.709    +2.306, +1.178
Trellis loop, ns (missed)                    -0.185 (31)       -0.134 (17)       -0.034 (8)
Trellis feed, ns (missed)                    -0.247 (39)       -0.147 (9)        +0.060
Correlator, ns (missed)                      -0.181 (18)       -0.062 (6)        +0.121
Kernel row into the correlator sums, ns      -0.090 (11)       -0.062 (5)        +0.121
Survivor read, ns                            +0.911            +0.487            +0.480
Traceback, ns                                +0.594            +0.693            +0.521
Reset recovery, ns (missed)                  -0.080 (248)      +0.077            +0.169
Slot input into the flux estimator, ns       -0.024 (1)        -0.081 (1)        +0.120
Slot input to flux estimator distance        901 um            340 um            485 um
Tiles over 70 % / 80 % density               5.95 / 0.23 %     6.94 / 1.07 %     4.76 / 0.86 %
Highest tile density                         89.6 %            99.4 %            88.8 %
Wire estimate (HPWL)                         2.02 m            2.14 m            1.90 m
Global route overflow, tracks                1,565             2,953             595
Farthest core clock pin from the pin         2,305 um          2,326 um          2,292 um
===========================================  ================  ================  ==============

``lanes_west`` is kept. Its worst lane keeps +2.324 ns of the half-cycle
read against the criterion of +1.0 ns, and ``survivors_west`` keeps only
+1.178 ns on lane 3, because its lanes stand on both sides of G2 and the
row register between them. ``survivors_west`` also doubles the routing
overflow, reaches 99.4 % in its densest tile, and moved cells up to 885 um
in legalization after repair. The faults of ``lanes_west`` at placement
come from one unit. Global placement put the flux estimator's registers
over lane 1, and legalization split them into G1 and G2, up to 480 um
apart, 901 um from the slot input. The slot input into the flux estimator,
the reset leaves and, through the crowded channel, the trellis and
correlator classes missed. The arrangement was tried again with the flux
estimator guided into the channel below the mouth of G1, as the retry rule
for a unit spread across a channel asks, before either arrangement was
judged, and the guided figures are given below beside the unguided ones.

===========================================  ================  ================  ================
Figure, ``lanes_west``                       No guide          Guide 300 by      Guide 150 by
                                                               110 um            90 um
===========================================  ================  ================  ================
Worst slack before repair, ns (missed)       -1.054 (731)      -1.451 (298)      -1.162 (212)
Worst slack after repair, ns (missed)        -0.244 (506)      +0.132 (0)        +0.139 (0)
Half-cycle read, lanes 0 to 3, ns            +2.702, +2.729,   +2.574, +2.478,   +2.440, +2.697,
                                             +2.324, +2.709    +2.583, +2.599    +2.725, +2.713
Trellis loop, ns (missed)                    -0.185 (31)       -0.079 (9)        -0.039 (2)
Trellis feed, ns (missed)                    -0.247 (39)       +0.063            +0.076
Correlator, ns (missed)                      -0.181 (18)       +0.048            +0.098
Kernel row into the correlator sums, ns      -0.090 (11)       +0.048            +0.119
Reset recovery, ns (missed)                  -0.080 (248)      +0.350            +0.335
Slot input into the flux estimator, ns       -0.024 (1)        +0.514            +0.359
Tiles over 80 % density                      0.23 %            0.72 %            1.56 %
Wire estimate (HPWL)                         2.02 m            2.07 m            2.10 m
Global route overflow, tracks                1,565             3,389             3,264
===========================================  ================  ================  ================

The second and third columns also hold the reset levels of section 3,
which the placement's recovery reads, and the third column is the
placement of the final layout (step 5 of section 3). The guide of 300 by
110 um stood mostly empty on the density map, since the placer keeps other
cells out of a guide's box as well as the unit in it, so the box was sized
to the unit (150 by 90 um). The router's overflow estimate at placement
rose with the guide, but every routed layout of section 3 routed with no
overflow and no DRC fault.

``survivors_west`` was not tried again with a guide. Its faults are not one
unit spread across a channel, which the guide mends, but the placement of
its lanes on both sides of G2, which leaves its worst half-cycle read at
+1.178 ns on lane 3, and that read is set by the distance from a lane to
the row register, which a guide on the flux estimator does not move.

The pictures below are the density (0 to 100 %) and the placer's routing
estimate (0 to 150 %) of both arrangements without the guide, on one
scale, with the standard cells hidden.

==================  ===========================================  =============================================
Arrangement         Density                                      Routing estimate
==================  ===========================================  =============================================
``lanes_west``      ``runs/x8_lanes_west_density.png``           ``runs/x8_lanes_west_congestion.png``
``survivors_west``  ``runs/x8_survivors_west_density.png``       ``runs/x8_survivors_west_congestion.png``
==================  ===========================================  =============================================

3. Steps
========

The table gives the flow's worst setup slack at func ss after repair at
placement (with the endpoints that missed before repair), after the clock
tree, on global routes and on the routed layout, and the sign-off's setup
and hold. Each step is a full layout of ``lanes_west``. A dash marks a
figure whose log a later step overwrote.

=====================================  ===============  ======  ======  ======  ===================
Step                                   Placement        Tree    Global  Routed  Sign-off setup,
                                       ns (missed)      ns      ns      ns      hold ns
=====================================  ===============  ======  ======  ======  ===================
1 spare grid of 160 um, nodes over     -0.047 (501)     --      -0.244  +0.007  +0.008, +0.134
60 registers or more
2 flux estimator guide, reset levels   +0.132 (298)     --      --      +0.062  +0.062, +0.135
of 10 and 6, logic buffer at the pin
3 level-0 span 200 um, level 1 of 16   +0.132 (298)     +0.221  +0.124  +0.062  +0.064, +0.138
sinks, two balance rounds
4 repair 0.1 ns past zero, guide of    +0.133 (181)     +0.333  +0.142  +0.104  +0.105, +0.137
150 by 90 um
5 spare box from the first cell,       +0.139 (212)     +0.358  +0.236  +0.276  +0.277, +0.139
150 um grid
6 delay-buffer leaves for the          +0.139 (212)     +0.323  +0.127  +0.176  not run
decoder's ungated registers
7 those leaves' master given in the    +0.139 (212)     +0.358  +0.236  +0.276  +0.277, +0.139
first routed repair round
=====================================  ===============  ======  ======  ======  ===================

Step 1 was the first layout signed off in part (timing, electrical and
clocks). Every slack passed, but 16 pins stood over the 0.5 ns slew limit
at ss: the inputs of level-1 buffers of the reset tree read up to
0.530 ns, the input of the buffer that carries the reset to the pins that
take it as data 0.549 ns, and a reset leaf of the flux estimator 0.559 ns,
behind a level-0 buffer in G1 whose second register stood in G2. Step 2
guided the flux estimator into the channel and gave the reset tree the
levels and the logic buffer at the pin of the north-south derivative. The
reset pins then met the limit, but 22 clock pins read up to 0.574 ns: a
level-1 buffer of the core tree drove 20 sinks from the south end of G2 to
the channel, 926 um of its net's bounding box. Step 3 held level 0 to
200 um and level 1 to 16 sinks, and balanced level 1 in two rounds, since
the routes of the cells that one round changed moved one output 54 ps past
the others (131 ps apart, against 77 ps after tuning). Every check of the
three groups passed, with setup at +0.064 ns on the trellis's turn into
its penalty beats. Step 4 aimed repair 0.1 ns past zero, as the
north-south derivative does, and sized the guide to the unit, which took
setup to +0.105 ns and level 1 to 76 ps apart on the flow's extraction.
On its placement the flux estimator's accumulators read -0.321 ns on the
endpoint table's timer, which repair at the clock tree closed. Its
floorplan check then failed one register, at the west edge of the slot
input's fence, 102.2 um from the nearest spare group (section 4). Step 5
mended the spare stage. Its full sign-off passed every group but
``record``, with setup at +0.277 ns and 49.24 mW, and its project checks
failed two items. ``clock_insertion`` found the decoder group's two ungated
registers (``dec_valid`` and the credit register), each on a ``clkbuf_4``
leaf of its own, 100.2 ps ahead of the group's mean at ss against the
tolerance of 100 ps, where the gated leaves in the decision link's fence
run later (the east-west block: 60.9 ps). The floorplan check's bad input
that moves the spare group nearest the die centre away passed, since the
other groups still held every register in reach, so the bad input now
moves every group within 250 um of the centre. Step 6 hung the decoder's
ungated registers on ``clkdlybuf4s15_1`` leaves, about 0.11 ns slower at
ss. The slower leaves moved the tree's mean, the matched split and with
them the routes, and after the routed balance the level-1 outputs stood
216 ps apart (2.310 to 2.526 ns on the flow's extraction, against 105 ps
in step 5), so step 6 was not signed off. Step 7 builds the tree of step 5
and gives the two leaf buffers the delay buffer's master in the first
round of the routed repair, which legalizes them and routes their nets
again, and is the layout of ``trial-16``.

4. Attempts that failed
=======================

The spare stage of the east-west block put 65 groups on its grid of 140 um
over this outline and 10 more in its cover pass, 675 cells or 2.21 % of
the planned cells, against the share of 1 to 2 %. Sampling every other
row by height, as in the north-south derivative, changed nothing. The
pitch alone did not bring the count under 2 %: 145 um gave 73 groups,
150 um and 155 um found no room for a group beside lane 0, 160 um gave 70,
170 um 73, 180 um 71, 190 um 70 and 200 um 75. Each fewer grid group came
back as a cover group, because the wider gaps G1 and G2 and the fences in
the lanes' channel hold many grid nodes over a few stray registers, each of
which took a group that the cover pass would place better. The stage now
leaves a node over fewer than a set number of registers to the cover pass
(``spare_node_registers``, 1 in the released blocks). With 20 registers at
140 um it gave 68 groups (2.006 %), with 60 at 140 um 68, and with 60 at
160 um 66 groups (594 cells, 1.95 %), which is kept. Every register of the
placed layout lies within 100 um of a group (floorplan check).

The first output comparison with release 1.4 failed one run of 24,
``resets`` at 12.5 ns. A table write one fabric cycle late, which the rule
allows, moved the bench's random stream, which it draws once in every
fabric cycle, so every later symbol and transfer of the run differed and
the decisions differed from core cycle 23,608 on. The comparison now runs
release 1.4 a second time for such a run, holding the same table accesses
one fabric cycle at the bus, and judges that run with no allowance. Holding
only the transfers that the first pass found late was not enough, since a
later transfer of the first pass is compared against a shifted
reference: the second pass holds every table access that release 1.4 ends
exactly one cycle before the derivative under the same stimulus, and
checks that each is a table access held by exactly one cycle.
