==================================================
Speed grade of release 1.4
==================================================

1. Result
=========

Release 1.4 is release 1.3 closed at a 10.0 ns core clock in functional
mode. In the ``signoff-14`` run (``make signoff`` at commit ``7682cda``)
setup at func ss is +0.233 ns, recovery +0.637 ns and hold +0.141 ns
(func, ff), and the sign-off ended with every check passed except
``record``, whose figures are those of release 1.3 until the release run
records its own. The release run of commit ``45d0d71`` built the same
routed DEF and ended in SIGNOFF PASS with nothing open
(``runs/release-1.4.rst``). Every output is as in release 1.3 in every cycle after
reset over the twelve bench runs at 12.5 and at 10 ns (``compare_outputs``,
2,984,946 cycles). The workload draws 47.11 mW at tt and 100 MHz against
the goal of 50.0 mW.

2. The 1.3 layout at 10 ns
==========================

``scripts/endpoint_table.tcl`` times a layout on given parasitics at ss in
functional mode and sorts every late endpoint below a bound by unit and by
the path classes of the block specification. On the routed layout of
release 1.3 (``release-13``) with the sign-off's parasitics and the
constraints of 1.4 (the core clock at 10.0 ns, the bridge's crossings into
the core bounded by one core period), 4,351 endpoints miss. The classes
are given in the following table, with the endpoints below 0 and the worst
slack of each. The list was written with ``CORE_PERIOD_NS=10.0`` and
``ENDPOINT_SLACK`` of 0 and 3 ns.

=================================  ===================  =========  ==========
Class                              Units                Below 0    Worst ns
=================================  ===================  =========  ==========
Reset recovery (``core_rst_n``)    seven units          3,025      -2.386
Trellis loop                       trellis              511        -2.210
Trellis feed                       trellis              434        -2.333
Correlator                         correlator           312        -2.327
Flux estimator                     flux_estimator       25         -1.837
Survivor read                      decision_link        22         -0.686
Traceback                          traceback            10         -2.047
Survivor data gate enable          survivor_memory      9          -0.711
Decision link                      decision_link        2          -0.629
SRAM reset synchronizer input      sram_reset           1          -1.504
Kernel read and bank multiplexer   kernel_fetch         0          +1.180
Crossings                          bridge, resets       0          +1.562
Total                                                   4,351
=================================  ===================  =========  ==========

The worst recovery endpoint was a register of the decision FIFO behind the
chain of about 20 repair buffers on ``core_rst_n``. The worst setup path
was the 1.3 trellis path ``u_trellis.stage[0]`` to
``u_trellis.penalty_beats[3][1]``, -2.333 ns.

3. Flow against sign-off
========================

On the same routed database of release 1.3 at 12.5 ns and with the same
rules files, the flow read the worst hundred setup endpoints at ss up to
0.316 ns below the sign-off (mean 0.141 ns). ``scripts/timer_compare.tcl``
times a database as the flow does and on the sign-off's parasitics with
the slow corner alone, and fails beyond 20 ps on those endpoints. The
causes, each measured with the others held fixed, are given in the
following table as the mean share in the flow-minus-sign-off figure.

=============================================  ============  ==================
Cause                                          Mean ps       Worst ps
=============================================  ============  ==================
Via metal counted as capacitance               -151.0        -316.7
Constraints read before the parasitics         +8.2          +37 (recovery)
Platform via resistances                       +2.1          +3
Two corners in one session                     -0.2          -0.8 (ports)
=============================================  ============  ==================

The layout tool's extractor gives the metal of every via a capacitance
that the sign-off's leaves out, 7.7% more wire capacitance in all and a
third more on nets under 2 fF. Read before any parasitics,
``at_mean_arrival`` picked its reference register on unwired nets. The
platform's RC script sets via3 to 0.377 and via4 to 0.0058 ohm, where the
kit gives 3.41 and 0.38 ohm.

``define_process_corner``, a ``set_load`` after the parasitics and the
platform's RC script on wired nets changed nothing. The flow now extracts
each routed corner with OpenROAD's extractor from a DEF, with the kit's via
resistances, and reads the constraints again once the parasitics stand
(``extract_corners`` in ``flow/corners.tcl``, and ``tools/README.rst``
section 4). Its SPEF files equal the sign-off's apart from the header. On
the 1.3 layout the difference fell to at most +0.3 ps (mean +0.1 ps), and
on the final layout of 1.4 at 10 ns ``timer_compare`` reads +0.2322 ns on
both sides, with no difference on the worst hundred endpoints.

4. Steps
========

Each step below is a commit, built from its own RTL and scripts. The flow's
figures are its worst setup slack after repair at placement (ideal clocks,
with the endpoints that missed before repair), after the clock tree
(propagated clocks), on global routes and on the routed layout. Before
step 4 the routed figure is the flow's own extraction, which read about
0.15 ns low (section 3). Sign-off figures are setup and recovery at func
ss.

=================================  ========  ==============  ======  ======  ======  =================
Step                               Commit    Placement       Tree    Global  Routed  Sign-off
                                             ns (missed)     ns      ns      ns      ns
=================================  ========  ==============  ======  ======  ======  =================
1.3 RTL synthesized at 10 ns       8216267   +0.135 (1,200)  +0.193  -0.019  -0.140  +0.104, -0.103
reset tree                         --        +0.135 (1,200)  +0.155  +0.032  -0.004  not run
first upper-tree balance           --        +0.135 (1,200)  +0.236  +0.125  -0.004  not run
extraction as the sign-off's       6c088d8   +0.135 (1,200)  +0.236  +0.125  +0.143  +0.145, +0.627
trellis and traceback re-timed     7984bc9   +0.119 (301)    +0.237  +0.091  +0.112  not run
correlator and flux re-timed       dc42156   not kept        +0.172  +0.080  +0.083  not run
pins at 1.3's places               39f4123   +0.131 (115)    +0.242  +0.121  +0.106  +0.106, +0.583
level-1 balance in place           7682cda   +0.131 (115)    +0.252  +0.146  +0.232  +0.233, +0.637
=================================  ========  ==============  ======  ======  ======  =================

The trellis row re-times the survivor memory and the decision link too,
and the last row tunes the level-1 pairs again on the routed layout. The
first row failed only recovery at the sign-off: seven registers behind
the repair chain on ``core_rst_n`` missed by up to 0.103 ns. The reset tree
took recovery to +0.627 ns. The re-timed RTL took the endpoints that missed
at placement before repair from 1,200 to 115 and the synthesized cells from
33,287 to 32,095, against 30,648 in release 1.3. The row at ``39f4123`` is
the run ``trial-14``, in which every check passed except ``record``.

5. Re-timing
============

Each class of section 2 was given its fix in the RTL before the layout
depended on it. The synthesis figures below are the estimate of the
synthesis tool at a 9.0 ns period (1 ns of margin for the layout), and the
depth of logic from a synthesis of the unit alone.

=================================  =======================================================
Class                              Fix
=================================  =======================================================
Trellis loop                       ``D - 39 - 8d`` and the other terms that do not depend
                                   on the last pulse are formed ahead of the loop, so the
                                   boundary is a 7-bit add and clamp at the head of the
                                   term stage. The freed cycle takes the offset lookup
                                   after the select. The shared add-compare-select stays.
                                   The trellis alone meets 7.5 ns (1.3: 9.05 ns).
Trellis feed                       Copies of the stage flag drive the wide compare
                                   selects, one loss bank serves both halves, the
                                   predecessor margin is coded in the select, and the best
                                   state is searched one round a cycle.
Correlator                         Each metric is two 12-bit partial sums over the count's
                                   bit pairs in one cycle and their sum in the next, with
                                   the taps read from the fetch's row port in cycles r to
                                   r+4. Depth 5.87 ns (1.3: 7.05 ns).
Flux estimator                     The data slots are summed in two halves, and the shift
                                   comes from a copy loaded at start. Depth 5.08 ns (1.3:
                                   5.84 ns).
Traceback                          The next pending count, read pointer and age flag are
                                   formed from registers and selected at the end.
Survivor data gate enable          The enable no longer waits for the read arbitration.
Survivor read                      The state select is a registered one-hot. The read
                                   data are not registered.
Decision link                      The free count takes the commit as a final select.
Kernel read                        No change. The path had 3.56 ns of slack at 10 ns.
Reset recovery                     The reset tree (section 6), which also feeds the SRAM
                                   reset synchronizer's input from its pin buffer.
=================================  =======================================================

The first RTL of 1.4 that passed the bench (``7984bc9``, the trellis,
traceback, survivor memory and link re-timed) caught 27 of 30 and 17 of 20
mutants (``signoff run --only design,bench,coverage,mutants``). The final
RTL caught 27 of 30 and 17 of 20 in ``signoff-14``. The new survivors, a
loss bit of the trellis and a bit of the flux estimator's upper sum, need
states or counts that the bench never drives. ``trellis_compare`` and
``flux_compare`` compare each unit with its release 1.3 copy under random
and saturated inputs and fail on those two mutants (README section 6).

6. Reset tree and clock tree
============================

``core_rst_n`` reaches 5,023 reset pins. Once the cells are spread, the
placement stage builds a tree for it from the port: 569 ``buf_8`` leaves of
at most 20 pins within 80 um, 55 ``buf_12`` and 7 ``buf_16`` above them,
seven roots beside the pin and a pin buffer, with the three logic pins on a
buffer of their own (``flow/reset_tree.tcl``). Every tree cell and net is
``dont_touch``, so repair neither chains buffers onto it nor resizes it.
The other domain's synchronizer keeps its crossing buffer on the port.
Recovery at func ss is +0.637 ns and removal at ff +0.188 ns in
``signoff-14``.

In release 1.3 the level-1 outputs of the core tree fired from 1.735 to
2.091 ns at ss on the sign-off's parasitics (``scripts/tree_levels.tcl``;
the path report of 1.3 gave 1.58 to 2.05 ns for the two branches of its
worst path), 355 ps apart. The trunks from the pin to the level-2 buffers
have different lengths. Every level-1 buffer now gets a delay cell ahead
of it and a master, the pair whose output comes nearest a target, timed in
place: at the clock tree on the placement estimate, 0.22 ns beyond the
latest output as built, and again on the routed layout, to the mean, in a
stage of its own (``flow/balance.tcl``), which legalizes and reroutes the
cells it changed. The split buffer of the matched branches takes a delay
cell too, so that the binner and decoder move with the tree's mean. The
outputs at each level on the sign-off's parasitics of ``signoff-14`` are
given below.

==========  =====================  =====================
Level       Release 1.3 ns         Release 1.4 ns
==========  =====================  =====================
Roots       0.757 to 0.904         0.745 to 0.889
Level 2     1.196 to 1.470         1.151 to 1.430
Level 1     1.735 to 2.091 (355)   2.256 to 2.349 (93)
==========  =====================  =====================

On the flow's clock-tree power at 100 MHz (``make power_cts``), the tree
without the balance drew 6.90 mW in its clock buffers and the balanced
tree 7.11 mW (level-1 delay cells 0.27 mW), 47.77 and 47.96 mW in all.
The balance also raises the core clock's insertion by about 0.3 ns, to
3.33 ns at the latest sink (shift, ss).

7. Attempts
===========

The balance of the upper tree took six attempts on the layout of
``39f4123``. The level-1 spread is given at the clock tree (placement
estimate) and on the routed layout where it was built.

======  =======================================  ==============  =========================
Run     Balance                                  Level 1 ps      Outcome
======  =======================================  ==============  =========================
b1      delay cells on the level-2 buffers by    197 tree,       taken in ``39f4123``;
        nominal delays, level-1 masters trimmed  204 routed      no finer step than 0.22 ns
b2      as b1 with a base delay of 0.25 ns       172 tree        mean +0.34 ns, no better
b3      a delay cell on every level-1 buffer,    168 tree        nominal delays missed by up
        by nominal delays                                        to 0.1 ns
b4      b3 with more cells and pair trims in     140 to 260      oscillated, since each swap
        rounds                                   tree            moves its neighbours' load
b5      pairs timed in place at the tree, with   54 tree,        the routed wires undid it
        the level-2 delay cells                  211 routed
b6      b5 with the routed stage                 86 routed       latest sink 3.498 ns, setup
                                                                 +0.011 ns; not taken
b7      pairs timed in place without level-2     36 tree,        taken (``7682cda``)
        cells, base 0.22 ns, routed stage        93 routed
======  =======================================  ==============  =========================

The power breakdown refused the names of the reset tree and of the
balance's delay cells, and the load cells that antenna repair put on clock
nets, until its script knew them. The north
and south pins moved with the new netlist in the first full run (86 pin
shapes differed from release 1.3's abstract, ``check_lef_release``), and
now keep the places of 1.3's abstract.

8. Not done and open
====================

- The fill-cost check still extracts with the layout tool, so its absolute
  readings sit about 0.29 ns under the sign-off's. The cost is the
  difference of two such readings: 5 ps of setup at ss with the fill as
  extracted and 31 ps with it grounded.
- ``scripts/endpoint_table.tcl`` reads recovery about 0.1 ns below the
  sign-off on the final layout (+0.538 against +0.637 ns), while
  ``scripts/worst_paths.tcl`` on the same parasitics reads +0.636 ns; its
  setup figures agree. The cause was not found, so its recovery rows are
  pessimistic.
- The level-1 delay cells add about 0.3 ns of insertion and 0.2 mW.
