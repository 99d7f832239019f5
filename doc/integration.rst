=================================================
HESSITE-PPMD slot demapper: integration notes
=================================================

1. Block
========

``ppm_demapper`` is a flat hard block of 1,873.58 by 1,253.92 um on sky130hd,
with six ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Signals use met1
to met4, and the supplies are met5 straps that run to the west and east die
edges. Release 1.4 is the 100 MHz grade of release 1.3: the same outline,
macros, pins and pin order, grid and layers, the same function in every
cycle, and a core clock of 10.0 ns in functional mode (block
specification, section 13). Its netlist, layout and views are new. What
changes for the chip is the insertion figure of the binner and decoder and
of ``fabric_clk`` at each corner (section 3), the antenna areas of the
pins in the LEF abstract (section 9), the Liberty models, whose arcs carry
the new insertions and the 10.0 ns clock, and the lengths of the scan
chains (section 5). The views of release 1.4 are built by ``make views``
in ``build/views``, with the file names listed below. Its Liberty models
are also kept in ``lib/``, and its pin and spare tables, which sections 2
and 10 include, stand beside these notes. Figures in these notes come from
the ``signoff-14`` run, ``make signoff`` at commit ``7682cda``, unless
another run is named. That sign-off failed only ``record``, because the
figures of release 1.4 were not yet recorded.

Release 1.5 adds ``ppm_demapper_ns``, a north-south derivative of this
block with the same netlist and cell name, whose notes are in section 12.
Release 1.6 adds ``ppm_demapper_x8``, a derivative with its kernel table in
four 1024x8 macros and the same cell name, whose notes are in section 13.
Release 1.7 adds ``ppm_demapper_xt``, the east-west block at 80 MHz signed
off from -40 to 100 °C, whose notes are in section 14. A chip takes one of
the four blocks. Sections 1 to 11 describe the east-west block.

Release 1.8 repairs two faults of the RTL and lays all four blocks out
again (block specification, section 18). A host table write that a core
reset interrupts is done whole or not at all, and a block built with four
trellis states decides as the reference model does. Outline, pins, pin
order, layers, macros, clocks, constraints and function in every cycle
stay as released, and the netlists, layouts, Liberty models and spare
tables of the four blocks are new. Their figures are in section 15, and
the figures of sections 1 to 14 are those of the release that each names.

Release 1.8.1 changes the interface document alone (sections 5.1 and 6.1): it
gives the wait states of a survivor access that the core refuses and of the
transfer right after it, and states that an access whose address phase is in
the first fabric cycle after ``fabric_rst_n`` is released is taken one fabric
cycle late. Every view of release 1.8 stands.

The range over which each block is signed off is given in the following
table.

=====================  ===========  =============================================
Block                  Core clock   Corners of the sign-off
=====================  ===========  =============================================
``ppm_demapper``       10.0 ns      setup at ss_100C_1v60, hold at ss_100C_1v60
                                    and ff_n40C_1v95, typical tt_025C_1v80
``ppm_demapper_ns``    10.0 ns      as ``ppm_demapper``
``ppm_demapper_x8``    10.0 ns      as ``ppm_demapper``
``ppm_demapper_xt``    12.5 ns      ss_100C_1v60, ss_n40C_1v60, tt_025C_1v80,
                                    ff_n40C_1v95 and ff_100C_1v95, every check
                                    at every corner
=====================  ===========  =============================================

The three released blocks are not signed off below 100 °C at 1.60 V nor
above -40 °C at 1.95 V. Release 1.4's routed layout was timed at the
grade's corners (``runs/corners-1.4.rst``, runs ``release14-corners-10.0``
and ``-12.5``, tabled again in release 1.7.1 under the block's own
constraint files). At ss_n40C_1v60 and 10.0 ns it misses setup by 1.315 ns at
999 endpoints and core reset recovery by 0.051 ns, its latest core sink is
3.878 ns (3.952 ns in shift mode) against the cap of 3.5 ns, and 587 pins
of its core tree's level-1 nets exceed the 0.5 ns slew limit (0.634 ns at
worst). At ff_100C_1v95 it meets every check: setup +2.541 ns, hold
+0.159 ns, recovery +2.369 ns, latest core sink 1.198 ns. The north-south
and x8 derivatives were not measured at these corners; they carry release
1.4's tree settings and constraints, and a chip that needs the wider range
takes the grade.

=====================================  ==============================================
View                                   File in ``build/views``
=====================================  ==============================================
GDS and DEF                            ``ppm_demapper.gds``, ``ppm_demapper.def``
Netlist, without and with supplies     ``ppm_demapper.v``, ``ppm_demapper.pg.v``
LEF abstract                           ``ppm_demapper.lef``
Liberty models by mode and corner      ``ppm_demapper.MODE.CORNER.lib`` (also in
                                       ``lib/``)
Parasitics by corner                   ``ppm_demapper.CORNER.spef``
Constraints by mode and corner         ``ppm_demapper.MODE.CORNER.sdc``
=====================================  ==============================================

The modes are ``func`` and ``shift``, and the corners are ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95. ``check_lef`` holds the abstract to the DEF,
``check_lef_release`` holds its outline, pins, layers and obstructions to
the abstract of release 1.3 (``lib/release-1.3/ppm_demapper.lef``), and
``check_timing_model`` times every port on each model against the flat
routed block with its parasitics, within 10 ps.

Earlier releases are rebuilt from their own commits, given in the following
table. The commit is checked out as a worktree with an empty build folder,
and its ``make signoff`` builds the layout and views of that release and
signs them off.

=======  ===========  =========================================================
Release  Commit       Views
=======  ===========  =========================================================
1.0      ``a072994``  ``build/views``, committed in ``lib/``
1.1      ``01fd00e``  ``build/views``, committed in ``lib/``
1.2      ``8225153``  ``build/eco/views``, committed in ``eco/views``
1.3      ``08f172c``  ``build/views``, committed in ``lib/``
1.4      ``45d0d71``  ``build/views``, committed in ``lib/``
1.5      ``f00ce71``  ``build/views`` and ``build/ns/views``
1.6      ``e119c44``  as 1.5, and ``build/x8/views``
1.7      ``c8667c8``  as 1.6, and ``build/xt/views``
1.7.1    ``e34cdb8``  as 1.7
1.8      ``f603870``  as 1.7
1.8.1    ``4eb6e44``  as 1.7
=======  ===========  =========================================================

At commit ``8225153`` ``make signoff`` rebuilds the routed database of
release 1.1, applies the ECO of release 1.2 and signs that layout off, and
``make signoff-1.1`` signs off the rebuilt 1.1 database with its own views.

2. Pins
=======

The slot inputs are on the west edge and the decision link on the east edge,
both on met3 in one run of 2.72 um pitch centred on the channel between the
macro rows, in bit order from south to north. The AHB-Lite pins,
``fabric_clk`` and ``fabric_rst_n`` are on the north edge on met2, and
``core_clk``, ``core_rst_n`` and the test pins on the south edge, both over
the gap between the middle and east macro columns. The pin table below is
written from the routed DEF.

.. include:: pins.rst

3. Clocks
=========

``core_clk`` (10.0 ns, 12.5 ns up to release 1.3) and ``fabric_clk``
(20 ns) are asynchronous. Both
trees are built inside the block. The chip balances the slot binner and the
decoder at one insertion figure, the mean over the binner and decoder port
registers, which are built as two matched groups (block specification,
section 7.3). The fabric side is balanced at the mean of ``fabric_clk``. The
figures of the clock insertion check in functional mode are given below.

==========  ===================  ===================  ================  ==================
Corner      Binner and decoder,  Binner and decoder,  Groups apart,     ``fabric_clk``,
            1.4, ns              1.3, ns              1.4, ps           1.4, ns
==========  ===================  ===================  ================  ==================
ss          3.003                2.655                55.7              1.330
tt          1.642                1.452                33.2              0.720
ff          1.082                0.957                22.8              0.481
==========  ===================  ===================  ================  ==================

Every register of both groups lies within the 100 ps tolerance of its
group mean at ss, the earliest decoder register 61 ps before its mean
(block specification, section 7.3). The binner and decoder insertion is
0.13 to 0.35 ns later than in release 1.3, because level 1 of the core
tree now has a delay cell ahead of every buffer to balance it, and the
fabric insertion is unchanged within 3 ps. A chip of the 100 MHz grade
balances its binner and decoder to the models of 1.4. The Liberty
models carry these insertions in their port arcs, so a chip that times
with the models needs no latency of its own for the block.

4. Resets
=========

Each domain has its own active-low reset, asserted asynchronously and
released synchronously to its own clock by the chip (block specification,
section 5.2). The block takes a transfer in the first cycle after either
reset ends, as in release 1.3. Inside the block ``core_rst_n`` now reaches
its registers through a buffer tree of its own, which the chip does not
see; its budget stays 6.2 ns of input delay. Both must be held low for at least 16 cycles of the slower
clock in their path, 320 ns. They can be asserted and released in any
order. A core reset alone clears the whole core domain and returns the
credits to 8, and the AHB slave answers every transfer with ERROR until it
ends. A fabric reset alone clears the AHB slave and the fabric side of the
bridge, and an access that the core has not yet taken is never performed.
For up to three ``fabric_clk`` cycles around a core reset edge a host access
can still get OKAY or wait states, and any such write is done whole and any
such read is correct. A survivor word of the stream that a core reset
abandons can be written at another ring address (block specification,
section 5.2). The decoder must leave reset with ``core_rst_n`` with its 8
entries free, since the link restarts with 8 credits.

5. Scan
=======

Scan uses ``sky130_fd_sc_hd__sdfrtp`` flops in eight chains, seven on
``core_clk`` and one on ``fabric_clk``, so that no chain crosses clocks. The
chains of each release are given below. In release 1.2 the spare flop that
holds ``STATUS.ERASURE_SENT`` joins chain 3, which the chip's test program
must shift one cycle longer. In release 1.3 the bit is a register of the
RTL, stitched with the others, and no spare flop is in use. The re-timed
RTL of 1.4 has 254 more core flops, and its chains are longer, as the
``scan_shift`` check of ``signoff-14`` measured them.

=========  ============  ============  ============  ============  ============
Chain      Clock         Flops, 1.1    Flops, 1.2    Flops, 1.3    Flops, 1.4
=========  ============  ============  ============  ============  ============
0          core_clk      739           739           739           776
1, 2       core_clk      740           740           740           776
3          core_clk      739           740           740           776
4, 5       core_clk      740           740           740           776
6          core_clk      740           740           740           777
7          fabric_clk    135           135           135           135
=========  ============  ============  ============  ============  ============

To shift, ``test_mode`` and ``scan_en`` are set to 1 and both resets are held
at 1. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` forces
every SRAM chip select inactive and opens every clock gate, those of the
SRAM clock pins included. Shift runs at 40 ns on both clocks, and a chain
is shifted by as many cycles as it has flops. Capture takes one cycle with ``scan_en`` at 0 and ``test_mode`` kept
at 1. The ``scan_shift`` check shifts a pattern through each chain of the
routed netlist and sees it come out after exactly the chain length.

6. Modes and constraints
========================

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and the resets are held inactive. Each mode has a constraint file for
each corner, which sources no other file and gives the clocks, the
uncertainties, the case analysis, and the port budgets as figures that
already include the block's insertion at that corner. Its header states
what it assumes and names the block's constraint file that the views were
timed under, which is the file of that mode in the block's sign-off. The
port budgets of the specification are given below.

==================================  ==================  ==================
Ports (func)                        Input, ns           Output, ns
==================================  ==================  ==================
``slot_*``                          0 to 4.4            --
``dec_*``                           0 to 6.2            0 to 6.2
``ahb_*``                           0 to 9.0            0 to 10.0
``core_rst_n``                      0 to 6.2            --
``fabric_rst_n``                    0 to 9.0            --
``scan_in``, ``scan_out``           0 to 6.2 (core),    0 to 6.2 (core),
                                    0 to 9.0 (fabric)   0 to 10.0 (fabric)
==================================  ==================  ==================

In shift mode every port has 16 ns. The models' delay arcs are nominal and
their check arcs hold the block's own derates, so the chip applies its 5%
on-chip variation to the models as it does to its own cells.

7. Power
========

The block draws 47.11 mW on the sign-off's workload at tt and 100 MHz,
30.00 mW of it the SRAMs' budget, against a goal of 50.0 mW (block
specification, section 13.8). At 80 MHz it would draw 43.69 mW, since all
but the SRAM budget scales with the clock (release 1.3: 43.82 mW). The SRAM figure is the fixed budget of
the sign-off's limits, 5.00 mW a macro.

The block takes its supplies on met5 only, as 45 ``VPWR`` and 45 ``VGND``
straps 1.6 um wide on a 27.2 um pitch (``VGND`` from y = 24.48 um, ``VPWR``
from y = 38.08 um), which run the full width of the die. The chip must join
every strap at both ends on met5 at the west and east die edges. The static
IR-drop run feeds the grid at exactly these 180 points, which are written
from the routed layout into ``signoff/power_sources.toml``. The block uses
0.13% (2.37 mV) of the 3% budget at the sign-off's workload (release 1.3:
0.13%). There are no supply pins on the north or south edges or on met4.

The free sites of the standard-cell rows hold 30,916 decap cells
(``decap_3`` to ``decap_12``) with 1.048 nF between the rails, and filler in
the rest. The target is 953 pF, the charge that the standard cells draw in
a core cycle at a droop of 5% less the capacitance of the nets that hold
their value (block specification, section 9.7). The decap stands densest
beside the clock-tree leaves, and every 100 um tile of the rows holds at
least its floor, the tile nearest it 1.09 times, with at most 54.6% li1.
The SRAMs' decoupling is their own and the chip's.

8. SRAM timing
==============

The SRAM macros have a typical view only. The block times them with delays
derated late by 2.16 and early by 0.53 at every corner, the widest corner
ratios of the kit's own cells at the SRAM pins, and with setup, hold and
pulse checks scaled by 2.153 and negative holds taken as 0 (block
specification, section 9.2). Paths through the SRAMs remain estimates. At
the 10 ns clock the kernel read keeps 2.33 ns, the survivor read 0.56 ns
into the decision FIFO and 0.73 ns into the traceback state, and the host
test read 1.64 ns at ss (block specification, section 9.6). The chip sees
no SRAM pin, since every SRAM is inside the block.

9. Density and metal fill
=========================

The block contains no metal fill. The chip adds fill over the whole die,
the block included, because the kit's fill works on the chip's GDS. The
kit's density rules require a clear area of at least 40% on li1 to met4 and
at least 24% on met5, measured over the whole die. They set no minimum
density and no smaller window. The sign-off runs them on the block's GDS
with the SRAM layouts and the decap cells, and all six pass. The density
over the die of 2,349,319 um2 is given in the following table, with the
share that the flow's own density fill adds on each layer. The cover is
read from the density deck's log of the sign-off run.

=====  ======  ==========  ==========  ===========  ============
Layer  Cover   Clear area  Least       Flow's fill  Cover with
                           clear area               flow's fill
=====  ======  ==========  ==========  ===========  ============
li1    30.3%   69.7%       40%         --           30.3%
met1   22.2%   77.8%       40%         1.5%         23.7%
met2   13.7%   86.3%       40%         3.8%         17.5%
met3   9.2%    90.8%       40%         5.4%         14.6%
met4   11.4%   88.6%       40%         4.5%         15.9%
met5   11.5%   88.5%       24%         14.9%        26.4%
=====  ======  ==========  ==========  ===========  ============

The decap cells raise li1 from 19.3% in release 1.0, and the block holds
every 100 um tile of its rows under 55% li1 (block specification, section
9.7), so that the cover stays under the ceiling in any window the chip may
use.

The timing cost of fill was measured by laying the sky130hd platform's
density fill over a scratch copy of the routed block and timing func mode
at ss and ff with the layout tool's own extraction (``make fill_cost``).
That extraction reads setup at ss about 0.29 ns below the sign-off's
(``runs/speed-1.4.rst``, section 3), so only the change that the fill
makes is taken from it. The extraction counts fill shapes at less than half
the capacitance that the same shapes add as grounded metal, so the fill
was also timed as wires of a grounded net, which bounds the cost. Wire
capacitance at ss rises by 0.9% with the fill as extracted and by 2.2%
with grounded fill. The change in worst slack is given in the following
table.

=============================  ======  ============  =============
Check (func)                   Corner  Fill as       Grounded
                                       extracted     fill
=============================  ======  ============  =============
Setup, ``core_clk``            ss      -0.005        -0.031
Setup, ``fabric_clk``          ss      -0.017        -0.053
Recovery, reset inputs         ss      -0.027        -0.072
Crossing bounds                ss      -0.038        -0.075
Hold, ``core_clk``             ff      +0.000        +0.001
Hold, ``fabric_clk``           ff      +0.001        +0.001
Removal, reset inputs          ff      -0.000        -0.001
=============================  ======  ============  =============

No check loses more than 0.075 ns, and hold at ff moves by less than 2 ps,
so the block keeps positive slack at its sign-off figures (setup
+0.233 ns, recovery +0.637 ns, hold +0.141 ns) with any fill that the chip
adds. Crosstalk through the fill and shift mode were not timed with fill.

Antenna rules are repaired inside the block with ``diode_2`` cells and pass
the sign-off's antenna check. The LEF abstract gives the gate and metal
areas of every pin, so that the chip's router can repair the nets that it
brings to the pins. With the new netlist of release 1.4 these areas changed
on 130 of the 163 pins; ``check_lef_release`` lists each pin's old and new
values in ``build/checks/views/check_lef_release.rpt``, and the chip's
antenna check must be run again with the new abstract.

10. Spare cells
===============

Spare groups stand fixed over the logic for metal-only changes. Each holds
a scan flop, two inverters, a NAND, a NOR, a multiplexer, an XOR and a
buffer, with a tie cell that holds their inputs. The spare flops hang on
leaf buffers of the clock trees. A spare flop not in use stands on no scan
chain, and a change that takes one stitches it into the nearest chain,
which lengthens that chain by one (section 5). Every register lies within
100 um of a group (block specification, section 7.4). A metal-only change
takes a spare's inputs off its tie net and wires them and its output in
metal and vias alone, so the base layers stay as they are.

Release 1.2 took 17 gates and one flop for ``STATUS.ERASURE_SENT`` (block
specification, section 11). In releases 1.3 and 1.4 the bit is in the
RTL, and no spare cell is in use. The 62 groups, with 558 cells, their
clocks and their places in the routed layout of release 1.4 are given
below.

.. include:: spares.rst

11. Not checked
===============

The following were not checked by any run: timing with the chip's own
metal fill, crosstalk, timing with the SRAMs at other than their typical
view, the GDS, DEF and pin table of the views against the layout (they are
copies), the netlist with supplies, and the switch of ``scan_en`` between
shift and capture, which is timed in neither mode. The sign-off's ``rtl``
check rests 20 of its 17,095 compare points (the correlator's partial sums
``lower_sum`` and ``upper_sum``) on 20,000 random cycles rather than a
proof. The project's own equivalence proves the placed netlist against the
RTL in full, those points included, and the routed netlist against the
placed one (``equivalence-final``).

12. North-south derivative
==========================

12.1 Block and views
--------------------

``ppm_demapper_ns`` is a flat hard block of 1,253.04 by 1,882.24 um, long
north-south, with the netlist, macros, function, ports, timing and budgets
of release 1.4 (block specification, section 14). It serves a chip that
places the slot binner north of the block, the decoder south of it and the
fabric to the east. Its cell name is ``ppm_demapper``, as is the east-west
block's, because the bench and the sign-off run the top by that name. A
chip takes one of the two blocks, with every view from that block's own
folder, since the abstract, GDS, netlists and models of one describe that
layout alone. Figures in this section come from the ``trial-15`` run on
the layout of commit ``94c109e``, which the release run repeats.

The derivative's views are built by ``make views CONFIG=ppm_demapper_ns``
in ``build/ns/views``, with the file names of section 1. Its Liberty models
are also kept in ``lib/ns/``, and its pin and spare tables in
``doc/ns/pins.rst`` and ``doc/ns/spares.rst``. These copies are marked as
generated, and the sign-off compares them with the rebuilt ones. The checks
and the folders of each block are given in the following table.

===========================  ==============================  ==============================
Item                         East-west block                 Derivative
===========================  ==============================  ==============================
Outline                      1,873.58 x 1,253.92 um          1,253.04 x 1,882.24 um
Views                        ``build/views``                 ``build/ns/views``
Liberty models, committed    ``lib/``                        ``lib/ns/``
Pin and spare tables         ``doc/pins.rst``,               ``doc/ns/pins.rst``,
                             ``doc/spares.rst``              ``doc/ns/spares.rst``
Abstract against the DEF     ``check_lef``                   ``check_lef``
Abstract against its plan    ``check_lef_release``           ``check_pin_plan``
                             (release 1.3's abstract)        (committed pin plan)
Models against the block     ``check_timing_model``          ``check_timing_model``
===========================  ==============================  ==============================

``check_lef_release`` does not apply to the derivative, since every signal
pin stands on another edge. ``check_pin_plan`` holds each signal pin of its
abstract to the committed pin plan and fails a moved pin or a pin on the
wrong edge.

12.2 Pins
---------

The pin edges of the east-west block are turned a quarter turn clockwise.
The slot inputs are on the north edge and the decision link on the south
edge, on met2 at a pitch of 2.76 um across the channel between the macro
columns, from west to east in bit order. The AHB-Lite pins,
``fabric_clk`` and ``fabric_rst_n`` are on the east edge, and ``core_clk``,
``core_rst_n`` and the test pins on the west edge, on met3 at a pitch of
2.72 um beside the band of logic between the survivor and kernel macro
rows, from north to south. The place of every pin is given in the
derivative's pin table, ``doc/ns/pins.rst``, which is written from its
routed DEF.

12.3 Clocks and resets
----------------------

Both trees are built inside the block, ``core_clk`` from the west pin and
``fabric_clk`` from the east pin, and level 1 of the core tree is balanced
as in release 1.4. The chip balances the binner and the decoder at one
insertion figure, the mean over their port registers, as for the east-west
block (section 3). The figures of the clock insertion check in functional
mode are given below beside the east-west block's.

======  ======================  ==========================  ======================  ==========================
Corner  Binner and decoder, ns  East-west block, ns         Groups apart, ps        ``fabric_clk``, ns
======  ======================  ==========================  ======================  ==========================
ss      3.029                   3.003                       64.9                    1.298
tt      1.651                   1.642                       34.5                    0.701
ff      1.089                   1.082                       23.7                    0.467
======  ======================  ==========================  ======================  ==========================

A chip that takes the derivative balances its binner and decoder to these
figures, which the derivative's Liberty models carry in their port arcs.
The resets behave as in section 4. Inside the block ``core_rst_n`` reaches
its registers through a buffer tree built from the west pin, which the chip
does not see.

12.4 Scan
---------

The eight chains keep their clocks, seven on ``core_clk`` and one on
``fabric_clk``. They take horizontal strips of the block, so both ends of
each chain lie near the test pins on the west edge. Their lengths, as the
``scan_shift`` check measured them, are 6 x 776, 1 x 777, 1 x 135. Shift and capture
are as in section 5.

12.5 Power
----------

The derivative draws 48.12 mW on the sign-off's workload at tt and
100 MHz, 30.00 mW of it the SRAMs' budget, against the goal of 50.0 mW.

It takes its supplies on met5 only, as 68 ``VPWR`` and
``VGND`` straps of the east-west block's width and pitch, which run the
full 1,253.04 um width of the die. The chip must join every strap at both
ends on met5 at the west and east die edges. The static IR-drop run feeds
the grid at exactly these 136 points, which are written from
the routed layout into ``signoff/power_sources_ns.toml``. The block uses
0.07% of the 3% budget at the sign-off's workload.

The free sites of the rows hold 31,162 decap cells with
1,048 pF between the rails. ``make decap`` holds them to the target
of 953 pF, to the floor of every 100 um tile and to at most 55% li1 in every
tile.

12.6 Density, fill and antennas
-------------------------------

The block contains no metal fill, and the chip adds it as for the east-west
block (section 9). The kit's density rules run on the derivative's GDS with
the SRAM layouts and the decap cells, and all of the six
pass. Over the die of 2,358,522 um2 the li1 cover is 30.2%,
against the ceiling of 60%. With the flow's density fill on a scratch copy of the routed
derivative, no check loses more than 0.006 ns with grounded fill
(``fill_cost``).

Antenna rules are repaired inside the block with ``diode_2`` cells. The
derivative's abstract gives the gate and metal areas of every pin for its
own layout, which differ from the east-west block's, so the chip's antenna
check must be run with the derivative's abstract.

12.7 Spare cells
----------------

The spare groups follow the rules of section 10. The derivative holds
63 groups with 567 cells, none in use, whose
clocks and places are listed in its spare table, ``doc/ns/spares.rst``.

12.8 Not checked
----------------

What section 11 lists as not checked holds for the derivative as well. The
views of the two blocks are not compared with each other.

13. x8 derivative
=================

13.1 Block and views
--------------------

``ppm_demapper_x8`` is a flat hard block of 1,893.82 by 1,267.52 um, long
east-west, with the function, ports, pin edges and order, timing and budgets
of release 1.4 (block specification, section 15). Its kernel table is held
in four ``sky130_sram_1kbyte_1rw1r_8x1024_8`` macros used as byte lanes, and
its survivor memory in two ``sky130_sram_1kbyte_1rw1r_32x256_8``, so it has
six macros and six macro clock pins. Its RTL differs from release 1.4's in
the kernel fetch alone, and its netlist, layout and views are its own. Its
cell name is ``ppm_demapper``, as is that of the other two blocks, and a
chip takes one of the three, with every view from that block's own folder.
Figures in this section come from the ``trial-16`` run on the layout of
commit ``9f6e2a6``, which the release run repeats.

The derivative's views are built by ``make views CONFIG=ppm_demapper_x8``
in ``build/x8/views``, with the file names of section 1. Its Liberty models
are also kept in ``lib/x8/``, and its pin and spare tables in
``doc/x8/pins.rst`` and ``doc/x8/spares.rst``, marked as generated, and the
sign-off compares them with the rebuilt ones. ``check_lef`` holds its
abstract to its DEF, ``check_pin_plan`` to its committed pin plan
(``flow/x8/pin_plan.tsv``), and ``check_timing_model`` times every port on
each model against the flat routed block.

The models of release 1.6 stand as issued. Release 1.6 timed the views
under the east-west block's constraint files, which derate the survivor
macros but not the lanes, while the model headers named
``constraints/x8/``. Release 1.7.1 writes them under ``constraints/x8/``
from the same routed layout, and every model comes out byte for byte as
issued, since the models hold port arcs alone and no timing path runs
between a port and a lane in either mode at any corner
(``lane_port_paths``). The chip constraints differ from release 1.6's in
two comment lines, which now name ``constraints/x8/func.sdc`` or
``constraints/x8/shift.sdc`` and count four derates on the block's own
library cells instead of two. No command of them changes
(``runs/patch-1.7.1.rst``, section 3).

13.2 Pins
---------

The pins stand on the edges of the east-west block and in its order: the
slot inputs on the west edge and the decision link on the east edge, on
met3 at a pitch of 2.72 um, from south to north in bit order, centred on
the channel of the macro column beside them; the AHB-Lite pins,
``fabric_clk`` and ``fabric_rst_n`` on the north edge, and ``core_clk``,
``core_rst_n`` and the test pins on the south edge, on met2 in the order
and spacing of release 1.3's abstract, over the gap beside the survivor
macros. The die is 20.24 um wider and 13.60 um taller than the east-west
block's, so every place differs from it. The place of every pin is given
in the derivative's pin table, ``doc/x8/pins.rst``, which is written from
its routed DEF.

13.3 Host port
--------------

The kernel table port is held for two core cycles by each fetch, so a host
table access can take one wait state more than on the other blocks
(interface document, section 5.3). Register and survivor accesses are not
affected, and every response, every read datum and the order of the
transfers are those of release 1.4.

13.4 Clocks and resets
----------------------

Both trees are built inside the block, ``core_clk`` from the south pin and
``fabric_clk`` from the north pin, and level 1 of the core tree is balanced
as in release 1.4. The chip balances the binner and the decoder at one
insertion figure, the mean over their port registers, as for the east-west
block (section 3). The figures of the clock insertion check in functional
mode are given below beside the east-west block's, with the latest sink of
either mode and its margin to the cap of 3.5 ns.

======  ======================  ==========================  ==============  ==================  ===========================
Corner  Binner and decoder, ns  East-west block, ns         Groups apart,   ``fabric_clk``, ns  Latest core sink, ns
                                                            ps                                  (margin to 3.5 ns)
======  ======================  ==========================  ==============  ==================  ===========================
ss      3.009                   3.003                       7.7             1.300               3.286, shift (0.214)
tt      1.645                   1.642                       7.7             0.704               1.790, shift (1.710)
ff      1.074                   1.082                       6.2             0.469               1.181, shift (2.319)
======  ======================  ==========================  ==============  ==================  ===========================

A chip that takes the derivative balances its binner and decoder to these
figures, which the derivative's Liberty models carry in their port arcs.
The resets behave as in section 4. Inside the block ``core_rst_n`` reaches
its registers through a buffer tree built from the south pin, which the
chip does not see.

13.5 Scan
---------

The eight chains keep their clocks, seven on ``core_clk`` and one on
``fabric_clk``, and their ports and order of section 5. Their lengths, as
the ``scan_shift`` check measured them, are 5 x 762, 2 x 761, 1 x 135. Shift and capture
are as in section 5.

13.6 Power
----------

The derivative draws 49.24 mW on the sign-off's workload at tt and
100 MHz, with 5 mW counted for each macro of either shape, against the goal
of 50.0 mW. It takes its supplies on met5 only, as the east-west block's
straps, which run the full 1,893.82 um width of the die. The chip must join
every strap at both ends on met5 at the west and east die edges. The static
IR-drop run feeds the grid at exactly these points, which are written from
the routed layout into ``signoff/power_sources_x8.toml``, and the block uses
0.14% of the 3% budget at the sign-off's workload. The free sites of the
rows hold 1,048 pF of decap between the rails, against the target of
953 pF.

13.7 Density, fill and antennas
-------------------------------

The block contains no metal fill, and the chip adds it as for the east-west
block (section 9). The kit's density rules pass on the derivative's GDS
with the SRAM layouts and the decap cells. With the flow's density fill on
a scratch copy of the routed derivative, setup at ss loses 0.005 ns with
grounded fill (``fill_cost``). Antenna rules are repaired inside the block,
and the derivative's abstract gives the gate and metal areas of every pin
for its own layout, so the chip's antenna check must be run with the
derivative's abstract.

13.8 SRAM timing
----------------

The 1024x8 macro has a typical view only, as the 256x32 has. Its delays
take the same derates of the kit's cell ratios (late 2.16, early 0.53), and
its checks are scaled in the run-time view (block specification, section
15.9). Every figure of a path through either macro is an estimate.

13.9 Spare cells and not checked
--------------------------------

The spare groups follow the rules of section 10. The derivative holds
64 groups with 576 cells, none in use, whose clocks and places are listed in
its spare table, ``doc/x8/spares.rst``. What section 11 lists as not
checked holds for the derivative as well. The views of the three blocks
are not compared with each other.

14. Extended-temperature grade
==============================

14.1 Block and views
--------------------

``ppm_demapper_xt`` is the east-west block at 80 MHz, signed off from -40
to 100 °C at 1.60 to 1.95 V (block specification, section 16). It has
release 1.4's netlist, outline (1,873.58 by 1,253.92 um), pins and pin
order, macros and their places, grid and layers, so its pin table
(``doc/xt/pins.rst``) equals the east-west block's, and its layout, clock
and reset trees and views are its own. Its cell name is ``ppm_demapper``.
Figures in this section come from the ``trial-17`` run on the layout of
commit ``696034a``, which the release run repeats.

The grade's views are built by ``make views CONFIG=ppm_demapper_xt`` in
``build/xt/views``, with the file names of section 1, for the modes
``func`` and ``shift`` at the five corners ss_100C_1v60, ss_n40C_1v60,
tt_025C_1v80, ff_n40C_1v95 and ff_100C_1v95. Its Liberty models are also
kept in ``lib/xt/``, and its pin and spare tables in ``doc/xt/``, marked as
generated, and the sign-off compares them with the rebuilt ones. Each
model and chip constraint file was written in a session of its own, one
corner at a time. ``check_lef`` holds the abstract to the DEF,
``check_lef_release`` holds its outline, pins, layers and obstructions to
release 1.3's abstract, and ``check_timing_model`` times every port on
each of the ten models against the flat routed block.

14.2 Clocks and resets
----------------------

The core clock is 12.5 ns in functional mode, and ``fabric_clk`` stays at
20.0 ns. Both trees are built inside the block from the pins of the
east-west block. The core tree's pin buffer, roots and upper levels are
``clkinv_16`` inverters, four from the pin to level 0, and its level 1 is
not balanced. The chip balances the binner and the decoder at one
insertion figure, the mean over their port registers, as for the
east-west block (section 3). The figures of the clock insertion check in
functional mode are given below, with the latest core sink of either mode
and its margin to the cap of 3.5 ns.

============  ======================  ==============  ==================  ===========================
Corner        Binner and decoder, ns  Groups apart,   ``fabric_clk``, ns  Latest core sink, ns
                                      ps (limit)                          (margin to 3.5 ns)
============  ======================  ==============  ==================  ===========================
ss_100C_1v60  2.293                   27.0 (100.0)    1.295               2.684, shift (0.816)
ss_n40C_1v60  2.444                   29.3 (100.0)    1.406               2.918, shift (0.582)
tt_025C_1v80  1.281                   15.1 (52.5)     0.713               1.495, shift (2.005)
ff_n40C_1v95  0.866                   10.6 (35.6)     0.481               1.013, shift (2.487)
ff_100C_1v95  0.898                   11.1 (37.0)     0.495               1.042, shift (2.458)
============  ======================  ==============  ==================  ===========================

A chip that takes the grade balances its binner and decoder to these
figures, which the grade's Liberty models carry in their port arcs at each
corner. The resets behave as in section 4. Inside the block ``core_rst_n``
reaches its registers through a buffer tree built from the south pin,
whose nets above the first level are routed on met3 and met4 and carry
``USE CLOCK`` in the DEF for that reason; they are reset nets, and no clock
is defined on them.

14.3 Timing
-----------

Every check of the sign-off holds at the five corners in both modes. The
SRAM's typical view is derated late by 2.40 and early by 0.53 at every
corner, the envelope of the kit's cell ratios over the five corners (block
specification, section 16.6), so every figure of a path through a macro is
an estimate. The port budgets, uncertainties and crossing bounds are those
of section 6, with the core clock at 12.5 ns.

14.4 Scan, power, fill and spares
---------------------------------

The eight chains keep their clocks, ports and order of section 5, with
lengths of 6 x 776, 1 x 777 and 1 x 135. The grade draws 44.04 mW on the
sign-off's workload at tt and 80 MHz, with 5 mW counted for each macro,
against the goal of 48.0 mW. It takes its supplies as the east-west block
does, and its IR feed points (``signoff/power_sources_xt.toml``) are those
of the east-west block; the block uses 0.13% of the 3% budget. The free
sites of the rows hold 1,048 pF of decap, against the target of 953 pF. The
kit's density rules pass on its GDS, and with the flow's density fill on a
scratch copy, the core clock's setup at ss -40 °C moves by +0.018 ns with
grounded fill and the bounded crossings lose up to 0.100 ns of their +1.153
ns (``fill_cost``, on the flow's extraction). The chip's antenna check must
use the grade's abstract. The grade holds 62 spare groups with 558 cells,
listed in ``doc/xt/spares.rst``. What section 11 lists as not checked holds
for the grade, whose SRAM paths at ss -40 °C rest on the one envelope.

15. Release 1.8
===============

Release 1.8 keeps each block's outline, pins, pin order, layers, macros,
clocks and constraints, and lays each out again from its repaired netlist
(block specification, section 18). What changes for the chip is the
insertion figure of the binner and decoder and of ``fabric_clk`` at each
corner, which the Liberty models carry in their port arcs, and the spare
tables. The figures of the clock insertion check in functional mode on the
``trial-18`` layouts are given in the following table.

============  ============  ===================  ================  ==================
Block         Corner        Binner and decoder,  Groups apart, ps  ``fabric_clk``, ns
                            ns
============  ============  ===================  ================  ==================
East-west     ss_100C_1v60  3.136                38.8              1.342
East-west     tt_025C_1v80  1.716                24.3              0.729
East-west     ff_n40C_1v95  1.130                17.6              0.487
North-south   ss_100C_1v60  2.991                79.4              1.304
North-south   tt_025C_1v80  1.628                47.2              0.706
North-south   ff_n40C_1v95  1.081                31.5              0.471
x8            ss_100C_1v60  3.098                54.3              1.307
x8            tt_025C_1v80  1.693                32.3              0.708
x8            ff_n40C_1v95  1.112                21.5              0.472
Grade         ss_100C_1v60  2.269                44.2              1.337
Grade         ss_n40C_1v60  2.421                54.7              1.428
Grade         tt_025C_1v80  1.264                23.6              0.738
Grade         ff_n40C_1v95  0.856                16.1              0.502
Grade         ff_100C_1v95  0.888                16.0              0.518
============  ============  ===================  ================  ==================

The scan chains keep their clocks, ports, order and lengths: 6 x 776, 1 x 777
and 1 x 135 flops on the east-west block, the north-south derivative and the
grade, 5 x 762, 2 x 761 and 1 x 135 on the x8 derivative. The workload draws
47.17 mW at tt and 100 MHz on the east-west block, 48.27 mW on the north-south
derivative and 49.54 mW on the x8 derivative, against the goal of 50.0 mW, and
43.68 mW at 80 MHz on the grade, against 48.0 mW, each with 5 mW counted for
each macro. Each block holds 1,048 pF of decap in the free sites of its rows.
The east-west block, the north-south derivative and the grade hold 63 spare
groups with 567 cells each, and the x8 derivative 65 groups with 585 cells,
listed in each block's spare table. The other figures of each block are in the
README, section 1.
