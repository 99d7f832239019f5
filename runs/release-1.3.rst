==================================================
Release 1.3
==================================================

1. Result
=========

Release 1.3 is commit ``08f172c``. It is a new layout from the RTL of
release 1.2 with clock gates on the SRAM clocks and on the register banks
that load in one cycle of five or fewer, and with the clock gates at level 0
of the core clock tree (``runs/power-1.3.rst``, block specification,
section 12). ``make release`` was run in a fresh clone of it beside the
locked limits, with an empty build folder, in 33 minutes. It synthesized,
laid out and checked the design, ran every project check with its
bad-input test on the final netlist and DEF, recorded the figures with
``--record`` in ``runs/signoff.csv`` (SIGNOFF PASS, 31 passed, record not
applicable), reported the worst paths and the power breakdown, and ran
``signoff run --release``, which ended in SIGNOFF PASS with nothing open.

The lock was compared in both runs and passed. The routed DEF of the clone
is byte for byte that of the ``signoff-13`` run at ``2eed807``, so the
figures of the documents, taken from that run, are those of the release.
The verdict lines of the release run are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  crossings    8 of 8 items passed, 58 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  macros       7 of 7 items passed, 96 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  corners      12 of 12 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  constrained  19 of 19 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 162 s
   PASS  sdc          21 of 21 items passed, 162 s
   PASS  exceptions   3 of 3 items passed, 163 s
   PASS  routing      6 of 6 items passed, 197 s
   PASS  power        4 of 4 items passed, 280 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 459 s
   PASS  lvs          10 of 10 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  drc          3 of 3 items passed, 789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 67 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper: 32 passed; not applicable: frozen, levels

The project checks of the session all passed, among them
``compare_outputs`` (12 runs, 1,525,491 cycles, no difference),
``clock_insertion``, ``decap`` (1,048 pF), ``check_floorplan``,
``scan_shift``, ``check_lef`` and ``check_timing_model``, each with its
bad-input test refused as it must be.

2. Power
========

The power on the workload at tt by class, from ``make power_breakdown``
on the release runs of both releases, is given in the following table, in
mW. The SRAM budget is the fixed macro power of the limits.

===================  ===========  ===========
Class                Release 1.2  Release 1.3
===================  ===========  ===========
SRAM budget          30.00        30.00
SRAM clock pins      9.29         1.21
Clock buffers        8.33         5.75
Clock gates          4.02         1.90
Registers            2.78         2.54
Logic                2.40         2.42
Total                56.81        43.82
===================  ===========  ===========

The power by unit, with each unit's SRAM pins, gates and registers, is
given below in mW. Logic cells of synthesis and repair have no unit.

===================  ===========  ===========
Unit                 Release 1.2  Release 1.3
===================  ===========  ===========
Clock tree           8.33         5.75
u_kernel_fetch       6.51         0.53
u_survivor_memory    3.26         1.02
u_trellis            3.07         1.94
u_correlator         1.14         0.65
u_traceback          0.66         0.45
u_slot_input         0.50         0.31
u_decision_link      0.25         0.17
Other units          0.46         0.35
Layout repair        1.53         1.57
Unnamed logic        0.86         0.85
Spare cells          0.23         0.23
===================  ===========  ===========

3. Timing
=========

The worst slack by mode and corner of release 1.3 is given below, from
``scripts/slack_table.py`` on the release run. Late is the worst of setup,
recovery and output checks, and early the worst of hold, removal and
output hold.

=======  ==============  ==========  ==========  ==========  ==========
Mode     Corner          Setup ns    Hold ns     Late ns     Early ns
=======  ==============  ==========  ==========  ==========  ==========
func     ss_100C_1v60        +0.170      +0.560      +0.116      +0.449
func     tt_025C_1v80        +2.775      +0.258      +2.741      +0.258
func     ff_n40C_1v95        +3.638      +0.137      +2.986      +0.137
shift    ss_100C_1v60        +4.062      +0.554      +4.062      +0.554
shift    tt_025C_1v80        +8.221      +0.258      +8.221      +0.258
shift    ff_n40C_1v95        +9.836      +0.137      +9.836      +0.137
=======  ==============  ==========  ==========  ==========  ==========

The same table of release 1.2 follows.

=======  ==============  ==========  ==========  ==========  ==========
Mode     Corner          Setup ns    Hold ns     Late ns     Early ns
=======  ==============  ==========  ==========  ==========  ==========
func     ss_100C_1v60        +0.253      +0.557      +0.253      +0.493
func     tt_025C_1v80        +3.174      +0.249      +2.796      +0.249
func     ff_n40C_1v95        +3.853      +0.130      +3.017      +0.130
shift    ss_100C_1v60        +4.115      +0.593      +4.115      +0.593
shift    tt_025C_1v80        +8.349      +0.249      +8.349      +0.249
shift    ff_n40C_1v95        +9.940      +0.131      +9.940      +0.131
=======  ==============  ==========  ==========  ==========  ==========

Setup at func ss falls from +0.253 to +0.170 ns on the same trellis path
as in 1.2 (``u_trellis.stage[0]`` to ``u_trellis.penalty_beats[3][1]``). It
launches behind a level-1 buffer that fires at 2.05 ns and captures behind
the branch of the earliest root, whose level-1 buffer fires at 1.58 ns.
The worst late check is now the recovery of ``core_rst_n`` at a register
of the decision FIFO, +0.116 ns (1.2: +1.157 ns). Hold at func ff is
+0.137 ns (1.2: +0.130 ns). ``runs/worst_paths-1.3.txt`` holds the
summary lines and both paths.

4. Clocks
=========

The insertion of each clock and the matched groups in functional mode,
from the ``clock_insertion`` check of each release run, are given below.

======  =======  ==================  ==================  ==================  ===========
Corner  Release  core mean / late    fabric mean / late  Binner / decoder    Groups
                 ns                  ns                  mean ns             apart ps
======  =======  ==================  ==================  ==================  ===========
ss      1.2      2.526 / 2.760       1.251 / 1.323       2.547 / 2.583       35.7
ss      1.3      2.668 / 2.943       1.332 / 1.429       2.656 / 2.653       3.3
tt      1.2      1.396 / 1.524       0.682 / 0.715       1.411 / 1.410       0.2
tt      1.3      1.467 / 1.620       0.722 / 0.763       1.453 / 1.449       3.8
ff      1.2      0.931 / 1.017       0.459 / 0.478       0.935 / 0.927       7.5
ff      1.3      0.973 / 1.070       0.481 / 0.506       0.959 / 0.953       6.1
======  =======  ==================  ==================  ==================  ===========

The largest spread inside a matched group at ss is 94.8 ps in the decoder
group (tolerance 100 ps; 1.2: 65.5 ps). The sign-off's spread of the core
port registers about their mean is 0.338, 0.191 and 0.123 ns at ss, tt and
ff (1.2: 0.334, 0.199 and 0.129 ns), and the clock slew at the registers
at tt 124 ps (1.2: 128 ps).

5. Layout
=========

The layout figures of both release runs are given in the following table.

==============================  ======================  ========================
Figure                          Release 1.2             Release 1.3
==============================  ======================  ========================
Standard cells, synthesized     30,528                  30,648
Clock gates in the layout       1,378 ``sdlclkp_4``     674 (158 ``sdlclkp_1``,
                                                        213 ``_2``, 303 ``_4``)
Registers                       5,374                   5,375
Cell area                       490,888 um2             482,754 um2
Wire                            2,270,088 um            2,370,404 um
Spare cells                     549, 18 in use          549, none in use
Decap                           1,048 pF                1,048 pF
Scan chains                     7 x 739-740,            6 x 740, 1 x 739,
                                1 x 135                 1 x 135
Static IR drop, VGND / VPWR     0.161% / 0.160%         0.127% / 0.124%
DRC, LVS, antennas              clean                   clean
==============================  ======================  ========================

The mutant check of the release run caught 27 of 30 and 17 of 20; its
survivors are those of README section 6.
