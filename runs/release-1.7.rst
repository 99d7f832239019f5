==================================================
Release 1.7
==================================================

1. Result
=========

Release 1.7 is commit ``c8667c8``. It adds ``ppm_demapper_xt``, the
east-west block at 80 MHz signed off from -40 to 100 °C at 1.60 to 1.95 V
at five corners, as a fourth configuration beside the three released
blocks, which stay as released (``runs/grade-1.7.rst``, block
specification, section 16). ``make release`` was run in a fresh clone of
it beside the locked limits, with an empty build folder, in 93
minutes. It synthesized both netlists, built the four layouts side by
side, then signed off the configurations in two lanes side by side (the
east-west block and the x8 derivative in one, the grade and the
north-south derivative in the other): for each, every project check with
its bad-input test on the final netlist and DEF, the whole sign-off with
``--record`` into ``runs/signoff.csv``, the worst paths and the power
breakdown. It then ran ``signoff run --release`` for each in the same two
lanes and ended with ``release_sums``. The lock was compared in every run
and passed.

The verdicts of the runs are given in the following table.

===========================  ==================================================================
Run                          Verdict
===========================  ==================================================================
East-west, ``--record``      SIGNOFF PASS ppm_demapper: 31 passed; not applicable: frozen,
                             levels, record
East-west, release           SIGNOFF PASS ppm_demapper: 32 passed; not applicable: frozen, levels
North-south, ``--record``    SIGNOFF PASS ppm_demapper_ns: 31 passed; not applicable: frozen,
                             levels, record
North-south, release         SIGNOFF PASS ppm_demapper_ns: 32 passed; not applicable: frozen,
                             levels
x8, ``--record``             SIGNOFF PASS ppm_demapper_x8: 31 passed; not applicable: frozen,
                             levels, record
x8, release                  SIGNOFF PASS ppm_demapper_x8: 32 passed; not applicable: frozen,
                             levels
Grade, ``--record``          SIGNOFF PASS ppm_demapper_xt: 31 passed; not applicable: frozen,
                             levels, record
Grade, release               SIGNOFF PASS ppm_demapper_xt: 32 passed; not applicable: frozen,
                             levels
===========================  ==================================================================

``release_sums`` unpacked ``e119c44`` (release 1.6) into
``build/release_sums``, built it there from its own files with the same
tools and thread count, and compared the SHA-256 sums. Both synthesized
netlists and the east-west, north-south and x8 routed DEFs are equal to
release 1.6's, as given below.

.. code-block:: text

   compare_sums: reference 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  4922446 bytes  build/release_sums/tree/build/synth/ppm_demapper.v
   compare_sums: present   7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  4922446 bytes  build/synth/ppm_demapper.v
   compare_sums: PASS equal to e119c44, SHA-256 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8
   compare_sums: reference 2edf16eb70537ba1adfdb56ef8e4fa368d4b440c82c65158aa4781fb69ef6199  4868257 bytes  build/release_sums/tree/build/x8/synth/ppm_demapper.v
   compare_sums: present   2edf16eb70537ba1adfdb56ef8e4fa368d4b440c82c65158aa4781fb69ef6199  4868257 bytes  build/x8/synth/ppm_demapper.v
   compare_sums: PASS equal to e119c44, SHA-256 2edf16eb70537ba1adfdb56ef8e4fa368d4b440c82c65158aa4781fb69ef6199
   compare_sums: reference 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  63108771 bytes  build/release_sums/tree/build/flow/final.def
   compare_sums: present   10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  63108771 bytes  build/flow/final.def
   compare_sums: PASS equal to e119c44, SHA-256 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798
   compare_sums: reference d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158  63216590 bytes  build/release_sums/tree/build/ns/flow/final.def
   compare_sums: present   d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158  63216590 bytes  build/ns/flow/final.def
   compare_sums: PASS equal to e119c44, SHA-256 d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158
   compare_sums: reference ef6ac578307322d38d52af41d28517341a3d63327c7c33c004761a14aca32948  62647075 bytes  build/release_sums/tree/build/x8/flow/final.def
   compare_sums: present   ef6ac578307322d38d52af41d28517341a3d63327c7c33c004761a14aca32948  62647075 bytes  build/x8/flow/final.def
   compare_sums: PASS equal to e119c44, SHA-256 ef6ac578307322d38d52af41d28517341a3d63327c7c33c004761a14aca32948

The lines of ``release_sums_test``, which ``make signoff`` runs on the
east-west block, show its two bad inputs refused. Each is meant to fail,
and the line says so.

.. code-block:: text

   release_sums_test, bad input (moved cell), must fail: compare_sums: FAIL the sums differ from moved_cell
   release_sums_test, bad input (missing DEF), must fail: compare_sums: FAIL reference build/checks/faults/missing.def cannot be read: No such file or directory
   release_sums_test: refused the moved cell and the missing DEF, as it must

The grade's routed DEF of the release run (SHA-256 beginning
``e915165dad3c``) is byte for byte that of ``trial-17``, so the figures of
the documents, taken from that run, are those of the release. The verdict
lines of its release run are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  crossings    8 of 8 items passed, 79 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  macros       7 of 7 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  parasitics   5 of 5 items passed, 153 s
   PASS  electrical   31 of 31 items passed, 154 s
   PASS  slack        70 of 70 items passed, 157 s
   PASS  corners      14 of 14 items passed, 191 s
   PASS  routing      6 of 6 items passed, 261 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  clocks       24 of 24 items passed, 274 s
   PASS  sdc          21 of 21 items passed, 274 s
   PASS  power        4 of 4 items passed, 340 s
   PASS  ir           2 of 2 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  rtl          7 of 7 items passed, 419 s
   PASS  lvs          10 of 10 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  drc          3 of 3 items passed, 871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 74 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper_xt: 32 passed; not applicable: frozen, levels

2. The grade beside release 1.4
===============================

Release 1.4's figures are those of its layout at the grade's corners in
the run ``release14-corners-10.0`` (``runs/corners-1.4.rst``), at its own
10.0 ns, and the grade's are at 12.5 ns.

2.1 Timing
----------

The worst slack by mode and corner of the grade is given below, from
``scripts/slack_table.py`` on its release run. Late is the worst of setup,
recovery and output checks, and early the worst of hold, removal and
output hold.

=======  ==============  ==========  ==========  ==========  ==========  ==============
Mode     Corner          Setup ns    Hold ns     Late ns     Early ns    1.4 setup ns
=======  ==============  ==========  ==========  ==========  ==========  ==============
func     ss_n40C_1v60        +0.342      +0.508      +0.342      +0.508  -1.315
func     ss_100C_1v60        +1.499      +0.580      +1.499      +0.515  +0.233
func     tt_025C_1v80        +3.267      +0.265      +2.767      +0.265  +2.080
func     ff_n40C_1v95        +3.925      +0.140      +2.994      +0.140  +2.552
func     ff_100C_1v95        +3.923      +0.159      +2.981      +0.159  +2.541
shift    ss_100C_1v60        +2.631      +0.581      +2.631      +0.581  +3.728
shift    ss_n40C_1v60        +1.283      +0.508      +1.283      +0.508  +2.481
shift    tt_025C_1v80        +7.425      +0.265      +7.425      +0.265  +8.087
shift    ff_n40C_1v95        +9.461      +0.140      +9.461      +0.140  +9.860
shift    ff_100C_1v95        +9.421      +0.159      +9.421      +0.159  +9.840
=======  ==============  ==========  ==========  ==========  ==========  ==============

The worst setup path at func ss -40 °C runs from ``u_kernel_fetch.row[32]``
into the correlator's ``upper_sum[71]``, +0.341 ns, and at ss 100 °C from
``u_trellis.finalist_value[0][0][1]`` into a select bank's margin,
+1.498 ns (release 1.4 at 10.0 ns and ss 100 °C: ``row[24]`` into
``lower_sum[58]``, +0.233 ns). ``runs/worst_paths-1.7.txt`` holds the
summary lines of ``make worst_paths`` at the five corners. Core reset recovery is +3.363, +2.723
and +4.444 ns at ss 100 °C, ss -40 °C and tt (1.4 at 10.0 ns: +0.637,
-0.051 and +1.831 ns), and removal +0.435, +0.295 and +0.285 ns at tt,
ff -40 °C and ff 100 °C. The survivor reads, on the flow's extraction
(``scripts/sram_paths.tcl``), are given below.

============  ====================  ====================  ====================  ====================
Corner        Into the traceback,   Into the decision     1.4 traceback,        1.4 FIFO,
              grade, ns             FIFO, grade, ns       10.0 ns               10.0 ns
============  ====================  ====================  ====================  ====================
ss_100C_1v60  +1.719                +1.775                +0.756                +0.557
ss_n40C_1v60  +1.029                +1.060                +0.328                +0.242
tt_025C_1v80  +3.264                +3.304                +2.204                +2.112
ff_n40C_1v95  +3.938                +3.927                +2.830                +2.740
ff_100C_1v95  +3.934                +3.924                +2.808                +2.702
============  ====================  ====================  ====================  ====================

The grade times these reads with the SRAM derated late by 2.40 against
1.4's 2.16, so the cold figures hold the wider envelope. Every SRAM figure
is an estimate.

2.2 Clocks
----------

The insertion of the core clock, from the ``clock_insertion`` check of the
grade, is given below with its margin to the cap of 3.5 ns at the latest
sink, beside release 1.4's. The six macro clock pins are among the timed
sinks.

============  ===================  ===================  ==============  ===================
Corner        Grade, func          Grade, shift         Margin at the   Release 1.4,
              mean / late ns       mean / late ns       latest sink     func / shift late
============  ===================  ===================  ==============  ===================
ss_100C_1v60  2.384 / 2.631        2.437 / 2.684        0.816 ns        3.280 / 3.331
ss_n40C_1v60  2.542 / 2.842        2.619 / 2.918        0.582 ns        3.878 / 3.952
tt_025C_1v80  1.334 / 1.464        1.365 / 1.495        2.005 ns        1.770 / 1.800
ff_n40C_1v95  0.906 / 0.992        0.927 / 1.013        2.487 ns        1.174 / 1.195
ff_100C_1v95  0.941 / 1.024        0.960 / 1.042        2.458 ns        1.198 / 1.216
============  ===================  ===================  ==============  ===================

The matched groups, the spread of the core port registers about their
mean in functional mode (the sign-off's), and the worst slew at the
outputs of each level of the core tree (``scripts/tree_levels.tcl`` on the
sign-off's parasitics) are given below.

============  ============  ==========  ==========  ==========  ==========  ==========  ==========
Corner        Groups        Limit, ps   Largest     Port        Root        Level 2     Level 1
              apart, ps                 spread, ps  spread, ns  slew, ns    slew, ns    slew, ns
============  ============  ==========  ==========  ==========  ==========  ==========  ==========
ss_100C_1v60  27.0          100.0       45.7        0.366       0.289       0.374       0.312
ss_n40C_1v60  29.3          100.0       65.6        0.414       0.317       0.470       0.386
tt_025C_1v80  15.1          52.5        26.1        0.196       0.172       0.238       0.198
ff_n40C_1v95  10.6          35.6        18.6        0.124       0.125       0.174       0.143
ff_100C_1v95  11.1          37.0        17.9        0.124       0.139       0.187       0.156
============  ============  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.4's level-1 slew at ss -40 °C was 0.634 ns on the same
measure, and its groups stood 63.9 ps apart there. The clock slew at the
registers at tt is 126 ps (1.4: 124 ps), and no pin of the grade exceeds
the 0.5 ns limit at any corner. The level-1 outputs fire within 324 ps at
ss 100 °C and 391 ps at ss -40 °C, since the balance is left out. The
chip balances the binner and decoder of the grade at 2.293, 2.444, 1.281,
0.866 and 0.898 ns at the five corners in the order above, the mean over
their port registers.

2.3 Power
---------

The power on the workload at tt by class is given below in mW, from
``make power_breakdown`` on the release runs, the grade at 80 MHz and
release 1.4 at 100 MHz.

===================  ===========  ===========
Class                Release 1.4  Grade
===================  ===========  ===========
SRAM budget          30.00        30.00
SRAM clock pins      1.43         1.21
Clock buffers        7.16         5.67
Clock gates          2.22         1.73
Registers            3.55         2.93
Logic                2.75         2.49
Total                47.11        44.04
===================  ===========  ===========

At 80 MHz release 1.4 would draw 30.00 + 0.8 x 17.11 = 43.69 mW, so the
grade costs 0.35 mW more. Scaled to 80 MHz, 1.4's logic would draw
2.20 mW against the grade's 2.49 mW, which holds the cells of repair at
five corners 0.2 ns past zero (cell area 511,887 against 488,097 um2),
while its clock buffers draw about what 1.4's would (5.67 against
5.73 mW). The power by unit is given
below in mW.

===================  ===========  ===========
Unit                 Release 1.4  Grade
===================  ===========  ===========
Clock tree           7.16         5.67
u_kernel_fetch       0.62         0.51
u_survivor_memory    1.22         1.03
u_trellis            2.50         1.99
u_correlator         1.04         0.85
u_traceback          0.60         0.48
u_slot_input         0.38         0.31
u_decision_link      0.16         0.12
Other units          0.39         0.36
Layout repair        1.72         1.71
Unnamed logic        1.02         0.78
Spare cells          0.28         0.23
===================  ===========  ===========

2.4 Layout
----------

The layout figures of the release runs are given in the following table.

==============================  ========================  ========================
Figure                          Release 1.4               Grade
==============================  ========================  ========================
Die                             1,873.58 x 1,253.92 um    1,873.58 x 1,253.92 um
Standard cells, synthesized     32,095                    32,095
Registers                       5,630                     5,630
Cell area                       488,097 um2               511,887 um2
Wire                            2,219,879 um              2,181,572 um
Reset tree                      640 buffers               619 buffers
Spare cells                     558, none in use          558, none in use
Decap                           1,048 pF                  1,048 pF
Scan chains                     6 x 776, 1 x 777,         6 x 776, 1 x 777,
                                1 x 135                   1 x 135
Static IR drop, VGND / VPWR     0.132% / 0.130%           0.127% / 0.125%
DRC, LVS, antennas, density     clean                     clean
==============================  ========================  ========================

3. Mutants
==========

The mutant check of each release run is given below. The catch moves
between runs as proofs finish or not.

=====================  ==============  ==============
Run                    All             Control
=====================  ==============  ==============
East-west record       27 of 30        18 of 20
East-west release      27 of 30        17 of 20
North-south record     27 of 30        17 of 20
North-south release    27 of 30        17 of 20
x8 record              27 of 30        18 of 20
x8 release             27 of 30        18 of 20
Grade record           27 of 30        17 of 20
Grade release          27 of 30        17 of 20
=====================  ==============  ==============

Every survivor is one that README section 6 lists: the held word of the
kernel fetch never reset (``u_kernel_fetch.g_read[1].value``), the
trellis's looked-up loss bit 6 and the flux estimator's upper-sum bit 7,
which ``fetch_compare`` (on the x8 derivative's own fetch),
``trellis_compare`` and ``flux_compare`` catch. The sign-off set aside
``u_trellis.term_value`` and ``u_trellis.finalist_value`` never reset in
the grade's runs.

4. Open
=======

The grade's SRAM paths rest on the typical-only view with the one
envelope over the five corners. Its level-1 outputs are not balanced, a
choice recorded in the block specification, section 16.4. The released
blocks are signed off only at the specification's corners, and release
1.4 at ss -40 °C misses setup, slew and the insertion cap
(``runs/corners-1.4.rst``). What the README lists as open for the other
blocks holds.
