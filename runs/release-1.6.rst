==================================================
Release 1.6
==================================================

1. Result
=========

Release 1.6 is commit ``e119c44``. It adds ``ppm_demapper_x8``, the
east-west block with its kernel table in four 1024x8 byte lanes, as a
third configuration beside the two released blocks, which stay as
released (``runs/derivative-1.6.rst``, block specification, section 15).
``make release`` was run in a fresh clone of it beside the locked limits,
with an empty build folder, in 132 minutes. It synthesized both
netlists, built the three layouts side by side, then for each
configuration ran every project check with its bad-input test on the
final netlist and DEF, recorded the figures with ``--record`` in
``runs/signoff.csv``, reported the worst paths and the power breakdown,
and ran ``signoff run --release``. It ended with ``release_sums``. The
lock was compared in every run and passed.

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
===========================  ==================================================================

``release_sums`` unpacked ``f00ce71`` (release 1.5) into
``build/release_sums``, built it there from its own files with the same
tools and thread count, and compared the SHA-256 sums. The synthesized
netlist and the east-west and north-south routed DEFs are equal to release
1.5's, as given below.

.. code-block:: text

   compare_sums: reference 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  4922446 bytes  tree/build/synth/ppm_demapper.v
   compare_sums: present   7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  4922446 bytes  build/synth/ppm_demapper.v
   compare_sums: PASS equal to f00ce71, SHA-256 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8
   compare_sums: reference 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  63108771 bytes  tree/build/flow/final.def
   compare_sums: present   10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  63108771 bytes  build/flow/final.def
   compare_sums: PASS equal to f00ce71, SHA-256 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798
   compare_sums: reference d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158  63216590 bytes  tree/build/ns/flow/final.def
   compare_sums: present   d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158  63216590 bytes  build/ns/flow/final.def
   compare_sums: PASS equal to f00ce71, SHA-256 d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158

The lines of ``release_sums_test``, which ``make signoff`` runs on the
east-west block, show its two bad inputs refused. Each is meant to fail,
and the line says so.

.. code-block:: text

   release_sums_test, bad input (moved cell), must fail: compare_sums: FAIL the sums differ from moved_cell
   release_sums_test, bad input (missing DEF), must fail: compare_sums: FAIL reference build/checks/faults/missing.def cannot be read: No such file or directory
   release_sums_test: refused the moved cell and the missing DEF, as it must

The x8 derivative's routed DEF of the release run (SHA-256 beginning
``ef6ac578307322d3``) is byte for byte that of ``trial-16``, so the figures of the
documents, taken from that run, are those of the release. The verdict
lines of its release run are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  crossings    8 of 8 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  corners      12 of 12 items passed, 127 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  sdc          21 of 21 items passed, 178 s
   PASS  exceptions   3 of 3 items passed, 178 s
   PASS  macros       11 of 11 items passed, 195 s
   PASS  routing      6 of 6 items passed, 254 s
   PASS  power        4 of 4 items passed, 282 s
   PASS  ir           2 of 2 items passed, 306 s
   PASS  rtl          7 of 7 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  lvs          11 of 11 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 575 s
   PASS  drc          3 of 3 items passed, 750 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 63 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper_x8: 32 passed; not applicable: frozen, levels

2. The x8 derivative beside release 1.4
=======================================

2.1 Timing
----------

The worst slack by mode and corner of the derivative is given below, from
``scripts/slack_table.py`` on its release run. Late is the worst of setup,
recovery and output checks, and early the worst of hold, removal and
output hold. The east-west block's table is that of release 1.4
(``runs/release-1.4.rst``, section 3), which its release runs repeated.

=======  ==============  ==========  ==========  ==========  ==========
Mode     Corner          Setup ns    Hold ns     Late ns     Early ns
=======  ==============  ==========  ==========  ==========  ==========
func     ss_100C_1v60        +0.277      +0.534      +0.277      +0.534
func     tt_025C_1v80        +2.096      +0.259      +1.902      +0.259
func     ff_n40C_1v95        +2.565      +0.139      +2.398      +0.139
shift    ss_100C_1v60        +4.107      +0.578      +4.107      +0.578
shift    tt_025C_1v80        +8.290      +0.259      +8.290      +0.259
shift    ff_n40C_1v95        +9.867      +0.140      +9.867      +0.140
=======  ==============  ==========  ==========  ==========  ==========

The worst setup path at func ss runs from ``u_correlator.window[30]`` into
the correlator's ``upper_sum[71]``, +0.276 ns (release 1.4:
``u_kernel_fetch.row[24]`` into ``lower_sum[58]``, +0.233 ns). Recovery of
``core_rst_n`` at ss is +0.769 ns into the core and +1.458 ns into the
fabric-side synchronizer against its bound (1.4: +0.637 ns), and removal
at ff +0.160 ns (1.4: +0.188 ns). Hold at func ff is +0.139 ns (1.4:
+0.141 ns). ``runs/worst_paths-1.6.txt`` holds the summary lines.

The half-cycle read of word 1, from each lane's read data after the
falling edge to the row register, is given below at ss on the routed
layout (``make sram_paths``, the flow's extraction, which is the
sign-off's), beside its figure at placement. It rests on the typical-only
1024x8 view with the derates, and is an estimate.

======  ===============  =================  ===============================
Lane    Placement, ns    Routed, ss, ns     Worst path
======  ===============  =================  ===============================
0       +2.440           +2.639             ``dout0[5]`` to ``row[37]``
1       +2.697           +2.620             ``dout0[0]`` to ``row[40]``
2       +2.725           +2.714             ``dout0[6]`` to ``row[54]``
3       +2.713           +2.435             ``dout0[3]`` to ``row[59]``
======  ===============  =================  ===============================

Word 0 into its held register keeps +2.409 ns, the held word into the row
register +6.636 ns, the survivor read into the traceback +0.722 ns and the
SRAM inputs +5.930 ns.

2.2 Clocks
----------

The insertion of the core clock at every mode and corner is given below,
from the ``clock_insertion`` check of the release run, with the latest
sink and its margin to the cap of 3.5 ns. The six macro clock pins are
among the timed sinks.

======  ======  ==================  ==================  =========================
Mode    Corner  Derivative          Release 1.4         Derivative, margin to the
                mean / late ns      mean / late ns      cap at the latest sink
======  ======  ==================  ==================  =========================
func    ss      3.040 / 3.234       3.056 / 3.280       0.266 ns
func    tt      1.659 / 1.760       1.667 / 1.770       1.740 ns
func    ff      1.094 / 1.161       1.102 / 1.174       2.339 ns
shift   ss      3.092 / 3.286       -- / 3.33           0.214 ns
shift   tt      1.689 / 1.790       --                  1.710 ns
shift   ff      1.114 / 1.181       --                  2.319 ns
======  ======  ==================  ==================  =========================

The matched groups in functional mode are given below.

======  ===================  ===================  ===========  ===========
Corner  Derivative binner /  Release 1.4 binner   Apart ps     Apart ps,
        decoder mean ns      / decoder mean ns                 1.4
======  ===================  ===================  ===========  ===========
ss      3.011 / 3.003        3.016 / 2.961        7.7          55.7
tt      1.647 / 1.640        1.650 / 1.617        7.7          33.2
ff      1.076 / 1.070        1.088 / 1.065        6.2          22.8
======  ===================  ===================  ===========  ===========

The largest spread inside a group at ss is 37.6 ps in the binner group and
28.9 ps in the decoder group (tolerance 100 ps; 1.4: 60.9 ps). The
sign-off's spread of the core port registers about their mean is 0.230,
0.110 and 0.076 ns at ss, tt and ff (1.4: 0.232, 0.117 and 0.072 ns), and
the clock slew at the registers at tt 131 ps (1.4: 124 ps). The level-1
outputs of the core tree fire within 107 ps at ss on the sign-off's
parasitics (1.4: 93 ps), and the level-2 outputs within 311 ps. The chip
balances the binner and the decoder of the derivative at 3.009, 1.645 and
1.074 ns at ss, tt and ff, the mean over their port registers.

2.3 Power
---------

The power on the workload at tt and 100 MHz by class is given below in mW,
from ``make power_breakdown`` on the release runs.

===================  ===========  ===========
Class                Release 1.4  Derivative
===================  ===========  ===========
SRAM budget          30.00        30.00
SRAM clock pins      1.43         2.36
Clock buffers        7.16         7.84
Clock gates          2.22         2.41
Registers            3.55         3.58
Logic                2.75         3.06
Total                47.11        49.24
===================  ===========  ===========

Each symbol clocks four lanes twice where release 1.4 clocked two macros
once, which adds 0.93 mW at the macros' clock pins. At 80 MHz the
derivative would draw 30.00 + 0.8 x 19.24 = 45.39 mW. The power by unit is
given below in mW.

===================  ===========  ===========
Unit                 Release 1.4  Derivative
===================  ===========  ===========
Clock tree           7.16         7.84
u_kernel_fetch       0.62         1.51
u_survivor_memory    1.22         1.25
u_trellis            2.50         2.62
u_correlator         1.04         1.15
u_traceback          0.60         0.60
u_slot_input         0.38         0.38
u_decision_link      0.16         0.16
Other units          0.39         0.38
Layout repair        1.72         1.92
Unnamed logic        1.02         1.14
Spare cells          0.28         0.30
===================  ===========  ===========

2.4 Layout
----------

The layout figures of the release runs are given in the following table.

==============================  ========================  ========================
Figure                          Release 1.4               Derivative
==============================  ========================  ========================
Die                             1,873.58 x 1,253.92 um    1,893.82 x 1,267.52 um
Standard cells, synthesized     32,095                    31,880
Registers                       5,630                     5,531
Cell area                       488,097 um2               495,231 um2
Wire                            2,219,879 um              2,382,255 um
Reset tree                      640 buffers               674 buffers
Spare cells                     558, none in use          576, none in use
Decap                           1,048 pF                  1,048 pF
Scan chains                     6 x 776, 1 x 777,         5 x 762, 2 x 761,
                                1 x 135                   1 x 135
Static IR drop, VGND / VPWR     0.132% / 0.130%           0.128% / 0.141%
DRC, LVS, antennas, density     clean                     clean
==============================  ========================  ========================

3. Mutants
==========

The mutant check of each release run is given below. The catch moves
between runs as proofs finish or not.

=====================  ==============  ==============
Run                    All             Control
=====================  ==============  ==============
East-west record       26 of 30        17 of 20
East-west release      26 of 30        17 of 20
North-south record     27 of 30        17 of 20
North-south release    26 of 30        17 of 20
x8 record              27 of 30        18 of 20
x8 release             27 of 30        18 of 20
=====================  ==============  ==============

Every survivor is one that README section 6 lists: the trellis's looked-up
loss bit 6 and the flux estimator's upper-sum bit 7, which
``trellis_compare`` and ``flux_compare`` catch, the held word of the kernel
fetch never reset (``u_kernel_fetch.g_read[1].value``, in the x8
derivative's own fetch too, which ``fetch_compare`` catches there), and
``u_trellis.finalist_value`` never reset, the stamp load of
``u_traceback`` with ``start``, ``flushed`` with ``busy`` and the bridge's
``armed``, which are argued equivalent there. The east-west runs and the
north-south release run did not finish the proof for
``u_trellis.finalist_value``.

4. Open
=======

The x8 derivative's level-1 outputs stand 107 ps apart at ss on the
sign-off's parasitics, taken as the target of about 100 ps but 7 ps over
the round figure (release 1.4: 93 ps), with its level-2 outputs 311 ps
apart. Its workload power of 49.24 mW keeps 0.76 mW under the goal of
50.0 mW. Every path through the macros of either shape rests on a
typical-only view with derates. The north-south derivative's level-1
spread of 137 ps stays open as recorded in ``runs/release-1.5.rst``. What
the README lists as open for all three blocks holds.
