==================================================
Release 1.4
==================================================

1. Result
=========

Release 1.4 is commit ``45d0d71``. It is release 1.3 closed at a 10.0 ns
core clock in functional mode, as a drop-in for 1.3, from RTL re-timed
inside the schedule of 1.3, with a buffer tree on the core reset and a
balanced level 1 of the core clock tree (``runs/speed-1.4.rst``, block
specification, section 13). ``make release`` was run in a fresh clone of
it beside the locked limits, with an empty build folder, in 41
minutes. It synthesized, laid out and checked the design, ran every
project check with its bad-input test on the final netlist and DEF,
recorded the figures with ``--record`` in ``runs/signoff.csv`` (SIGNOFF PASS, 31 passed, record not
applicable),
reported the worst paths and the power breakdown, and ran
``signoff run --release``, which ended in SIGNOFF PASS with nothing open.

The lock was compared in both runs and passed. The routed DEF of the clone
is byte for byte that of the ``signoff-14`` run at ``7682cda``, so the
figures of the documents, taken from that run, are those of the release.
The verdict lines of the release run are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    8 of 8 items passed, 87 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  macros       7 of 7 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        42 of 42 items passed, 137 s
   PASS  corners      12 of 12 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  routing      6 of 6 items passed, 215 s
   PASS  power        4 of 4 items passed, 238 s
   PASS  constrained  19 of 19 items passed, 270 s
   PASS  clocks       16 of 16 items passed, 270 s
   PASS  sdc          21 of 21 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 270 s
   PASS  ir           2 of 2 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 345 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  lvs          10 of 10 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  drc          3 of 3 items passed, 772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 69 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper: 32 passed; not applicable: frozen, levels

The project checks of the session all passed, among them
``compare_outputs`` (24 runs at 12.5 and 10 ns, 2,984,946 cycles, no
difference), ``first_credit``, ``trellis_compare``, ``flux_compare``,
``clock_insertion``, ``decap`` (1,048 pF), ``check_floorplan``,
``scan_shift``, ``check_lef``, ``check_lef_release`` and
``check_timing_model``, each with its bad-input test refused as it must
be.

2. Power
========

The power on the workload at tt by class, from ``make power_breakdown``
on the release runs of both releases, is given in the following table, in
mW. Release 1.3 runs its core clock at 80 MHz and release 1.4 at 100 MHz.
The SRAM budget is the fixed macro power of the limits. At 80 MHz release
1.4 would draw 30.00 + 0.8 x 17.11 = 43.69 mW.

===================  ===========  ===========
Class                Release 1.3  Release 1.4
===================  ===========  ===========
SRAM budget          30.00        30.00
SRAM clock pins      1.21         1.43
Clock buffers        5.75         7.16
Clock gates          1.90         2.22
Registers            2.54         3.55
Logic                2.42         2.75
Total                43.82        47.11
===================  ===========  ===========

The power by unit, with each unit's SRAM pins, gates and registers, is
given below in mW. Logic cells of synthesis and repair have no unit, and
the reset tree draws no switching power on the workload.

===================  ===========  ===========
Unit                 Release 1.3  Release 1.4
===================  ===========  ===========
Clock tree           5.75         7.16
u_kernel_fetch       0.53         0.62
u_survivor_memory    1.02         1.22
u_trellis            1.94         2.50
u_correlator         0.65         1.04
u_traceback          0.45         0.60
u_slot_input         0.31         0.38
u_decision_link      0.17         0.16
Other units          0.35         0.39
Layout repair        1.57         1.72
Unnamed logic        0.85         1.02
Spare cells          0.23         0.28
===================  ===========  ===========

3. Timing
=========

The worst slack by mode and corner of release 1.4 is given below, from
``scripts/slack_table.py`` on the release run. Late is the worst of setup,
recovery and output checks, and early the worst of hold, removal and
output hold. The core clock is 10.0 ns in functional mode.

=======  ==============  ==========  ==========  ==========  ==========
Mode     Corner          Setup ns    Hold ns     Late ns     Early ns
=======  ==============  ==========  ==========  ==========  ==========
func     ss_100C_1v60        +0.233      +0.565      +0.233      +0.461
func     tt_025C_1v80        +2.080      +0.267      +1.831      +0.253
func     ff_n40C_1v95        +2.562      +0.141      +2.356      +0.141
shift    ss_100C_1v60        +3.728      +0.590      +3.728      +0.590
shift    tt_025C_1v80        +8.087      +0.267      +8.087      +0.267
shift    ff_n40C_1v95        +9.860      +0.141      +9.860      +0.141
=======  ==============  ==========  ==========  ==========  ==========

The same table of release 1.3, at 12.5 ns, follows.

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

The worst setup path at func ss runs from ``u_kernel_fetch.row[24]`` into
the correlator's partial sum ``lower_sum[58]``, +0.233 ns, and the worst
trellis loop endpoint keeps +0.240 ns (1.3: +0.170 ns at 12.5 ns, the
trellis path ``u_trellis.stage[0]`` to ``penalty_beats[3][1]``). Recovery
of ``core_rst_n`` is +0.637 ns at ss (1.3: +0.116 ns) and removal at ff
+0.188 ns. Hold at func ff is +0.141 ns (1.3: +0.137 ns).
``runs/worst_paths-1.4.txt`` holds the summary lines and both paths.

4. Clocks
=========

The insertion of each clock and the matched groups in functional mode,
from the ``clock_insertion`` check of each release run, are given below.

======  =======  ==================  ==================  ==================  ===========
Corner  Release  core mean / late    fabric mean / late  Binner / decoder    Groups
                 ns                  ns                  mean ns             apart ps
======  =======  ==================  ==================  ==================  ===========
ss      1.3      2.668 / 2.943       1.332 / 1.429       2.656 / 2.653       3.3
ss      1.4      3.056 / 3.280       1.330 / 1.416       3.016 / 2.961       55.7
tt      1.3      1.467 / 1.620       0.722 / 0.763       1.453 / 1.449       3.8
tt      1.4      1.667 / 1.770       0.720 / 0.755       1.650 / 1.617       33.2
ff      1.3      0.973 / 1.070       0.481 / 0.506       0.959 / 0.953       6.1
ff      1.4      1.102 / 1.174       0.481 / 0.501       1.088 / 1.065       22.8
======  =======  ==================  ==================  ==================  ===========

The largest spread inside a matched group at ss is 60.9 ps in the decoder
group (tolerance 100 ps; 1.3: 94.8 ps). The sign-off's spread of the core
port registers about their mean is 0.232, 0.117 and 0.072 ns at ss, tt and
ff (1.3: 0.338, 0.191 and 0.123 ns), and the clock slew at the registers at
tt 124 ps (1.3: 124 ps). The level-1 outputs of the core tree fire within
93 ps at ss (1.3: 355 ps), and the latest core sink is at 3.33 ns in shift
mode at ss (1.3: 2.99 ns).

5. Layout
=========

The layout figures of both release runs are given in the following table.

==============================  ========================  ========================
Figure                          Release 1.3               Release 1.4
==============================  ========================  ========================
Core clock, func                12.5 ns                   10.0 ns
Standard cells, synthesized     30,648                    32,095
Clock gates in the layout       674 (158 ``sdlclkp_1``,   627 (147 ``sdlclkp_1``,
                                213 ``_2``, 303 ``_4``)   202 ``_2``, 278 ``_4``)
Registers                       5,375                     5,630
Cell area                       482,754 um2               488,097 um2
Wire                            2,370,404 um              2,219,879 um
Reset tree                      --                        640 buffers
Spare cells                     549, none in use          558, none in use
Decap                           1,048 pF                  1,048 pF
Scan chains                     6 x 740, 1 x 739,         6 x 776, 1 x 777,
                                1 x 135                   1 x 135
Static IR drop, VGND / VPWR     0.127% / 0.124%           0.132% / 0.130%
DRC, LVS, antennas              clean                     clean
==============================  ========================  ========================

The mutant check of the record run caught 27 of 30 and 17 of 20, and that
of the release run 26 of 30 and 17 of 20 (bar 26 and 14): in the release
run the proof that ``u_trellis.finalist_value`` needs no reset did not
finish, and it counted as a survivor. The survivors are those of README
section 6.
