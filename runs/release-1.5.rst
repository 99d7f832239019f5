==================================================
Release 1.5
==================================================

1. Result
=========

Release 1.5 is commit ``f00ce71``. It adds ``ppm_demapper_ns``, the
north-south derivative of release 1.4 in a 2:3 outline, as a second
configuration of the same sources beside the east-west block, which stays
as released (``runs/derivative-1.5.rst``, block specification, section
14). ``make release`` was run in a fresh clone of it beside the locked
limits, with an empty build folder, in 89 minutes. It synthesized
once, then for each configuration laid out and checked the design, ran
every project check with its bad-input test on the final netlist and DEF,
recorded the figures with ``--record`` in ``runs/signoff.csv``, reported
the worst paths and the power breakdown, and ran ``signoff run
--release``. It ended with ``release_sums``. The lock was compared in
every run and passed.

The verdicts of the runs are given in the following table.

========================  ==================================================================
Run                       Verdict
========================  ==================================================================
East-west, ``--record``   SIGNOFF PASS ppm_demapper: 31 passed; not applicable: frozen,
                          levels, record
East-west, release        SIGNOFF PASS ppm_demapper: 32 passed; not applicable: frozen, levels
Derivative, ``--record``  SIGNOFF PASS ppm_demapper_ns: 31 passed; not applicable: frozen,
                          levels, record
Derivative, release       SIGNOFF PASS ppm_demapper_ns: 32 passed; not applicable: frozen,
                          levels
========================  ==================================================================

``release_sums`` unpacked ``45d0d71`` into ``build/release_sums``, built
it there from its own files with the same tools and thread count, and
compared the SHA-256 sums. Both files are equal to release 1.4's, as given
below.

.. code-block:: text

   compare_sums: FAIL the sums differ from moved_cell
   compare_sums: FAIL reference build/checks/faults/missing.def cannot be read: No such file or directory
   compare_sums: reference 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  4922446 bytes  tree/build/synth/ppm_demapper.v
   compare_sums: present   7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  4922446 bytes  build/synth/ppm_demapper.v
   compare_sums: PASS equal to 45d0d71, SHA-256 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8
   compare_sums: reference 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  63108771 bytes  tree/build/flow/final.def
   compare_sums: present   10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  63108771 bytes  build/flow/final.def
   compare_sums: PASS equal to 45d0d71, SHA-256 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798

The derivative's routed DEF of the release run (SHA-256 beginning
``d543b77aebbe68c8``) is byte for byte that of ``trial-15``, so the
figures of the documents, taken from that run, are those of the release.
The verdict lines of the derivative's release run are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  crossings    8 of 8 items passed, 70 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  macros       7 of 7 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  corners      12 of 12 items passed, 131 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  routing      6 of 6 items passed, 216 s
   PASS  constrained  19 of 19 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 220 s
   PASS  sdc          21 of 21 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  power        4 of 4 items passed, 239 s
   PASS  ir           2 of 2 items passed, 288 s
   PASS  rtl          7 of 7 items passed, 346 s
   PASS  gatesim      24 of 24 items passed, 348 s
   PASS  lvs          10 of 10 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  drc          3 of 3 items passed, 710 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 62 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper_ns: 32 passed; not applicable: frozen, levels

2. The derivative beside release 1.4
====================================

2.1 Timing
----------

The worst slack by mode and corner of the derivative is given below, from
``scripts/slack_table.py`` on its release run. Late is the worst of setup,
recovery and output checks, and early the worst of hold, removal and
output hold. The east-west block's table is that of release 1.4
(``runs/release-1.4.rst``, section 3), which its release run repeated.

=======  ==============  ==========  ==========  ==========  ==========
Mode     Corner          Setup ns    Hold ns     Late ns     Early ns
=======  ==============  ==========  ==========  ==========  ==========
func     ss_100C_1v60    +0.143      +0.478      +0.143      +0.441
func     tt_025C_1v80    +1.917      +0.221      +1.917      +0.221
func     ff_n40C_1v95    +2.572      +0.125      +2.426      +0.125
shift    ss_100C_1v60    +4.803      +0.520      +4.803      +0.520
shift    tt_025C_1v80    +8.619      +0.246      +8.619      +0.246
shift    ff_n40C_1v95    +10.253     +0.139      +10.253     +0.139
=======  ==============  ==========  ==========  ==========  ==========

The worst setup path at func ss runs from ``dout0[27]`` of
``u_survivor_memory.u_states_low`` into the decision link's entry
``g_entry[31].value[4]``, +0.143 ns, a survivor read from the macros at the
north edge that rests on the typical-only SRAM view with derates (release
1.4: ``u_kernel_fetch.row[24]`` into the correlator's ``lower_sum[58]``,
+0.233 ns). Recovery of ``core_rst_n`` at ss is +0.826 ns into the core
and +0.344 ns into the fabric-side synchronizer against its 12.5 ns bound
(1.4: +0.637 ns), and removal at ff +0.176 ns (1.4: +0.188 ns). Hold at
func ff is +0.125 ns (1.4: +0.141 ns). ``runs/worst_paths-1.5.txt`` holds
the summary lines of both configurations.

2.2 Clocks
----------

The insertion of the core clock at every mode and corner is given below,
from the ``clock_insertion`` check of the release run, with the latest
sink and its margin to the cap of 3.5 ns.

======  ======  ==================  ==================  =========================
Mode    Corner  Derivative          Release 1.4         Derivative, margin to the
                mean / late ns      mean / late ns      cap at the latest sink
======  ======  ==================  ==================  =========================
func    ss      3.096 / 3.254       3.056 / 3.280       0.246 ns
func    tt      1.683 / 1.763       1.667 / 1.770       1.737 ns
func    ff      1.108 / 1.164       1.102 / 1.174       2.336 ns
shift   ss      3.148 / 3.306       -- / 3.33           0.194 ns
shift   tt      1.713 / 1.793       --                  1.707 ns
shift   ff      1.128 / 1.184       --                  2.316 ns
======  ======  ==================  ==================  =========================

The latest sink is a trellis register at 3.31 ns in shift at ss, 0.194 ns
under the cap (release 1.4: 3.33 ns). The matched groups in functional
mode are given below.

======  ===================  ===================  ===========  ===========
Corner  Derivative binner /  Release 1.4 binner   Apart ps     Apart ps,
        decoder mean ns      / decoder mean ns                 1.4
======  ===================  ===================  ===========  ===========
ss      3.045 / 2.980        3.016 / 2.961        64.9         55.7
tt      1.659 / 1.625        1.650 / 1.617        34.5         33.2
ff      1.095 / 1.071        1.088 / 1.065        23.7         22.8
======  ===================  ===================  ===========  ===========

The largest spread inside a group at ss is 84.3 ps in the decoder group
(tolerance 100 ps; 1.4: 60.9 ps). The sign-off's spread of the core port
registers about their mean is 0.341, 0.170 and 0.103 ns at ss, tt and ff
(1.4: 0.232, 0.117 and 0.072 ns), and the clock slew at the registers at
tt 129 ps (1.4: 124 ps). The level-1 outputs of the core tree fire within
137 ps at ss (1.4: 93 ps), which stays open (``runs/derivative-1.5.rst``,
section 4). The chip balances the binner and the decoder of the derivative
at 3.029, 1.651 and 1.089 ns at ss, tt and ff, the mean over their port
registers.

2.3 Power
---------

The power on the workload at tt and 100 MHz by class is given below in mW,
from ``make power_breakdown`` on the release runs.

===================  ===========  ===========
Class                Release 1.4  Derivative
===================  ===========  ===========
SRAM budget          30.00        30.00
SRAM clock pins      1.43         1.44
Clock buffers        7.16         7.62
Clock gates          2.22         2.31
Registers            3.55         3.62
Logic                2.75         3.13
Total                47.11        48.12
===================  ===========  ===========

At 80 MHz the derivative would draw 30.00 + 0.8 x 18.12 =
44.50 mW. The power by unit is given below in mW.

===================  ===========  ===========
Unit                 Release 1.4  Derivative
===================  ===========  ===========
Clock tree           7.16         7.62
u_kernel_fetch       0.62         0.66
u_survivor_memory    1.22         1.23
u_trellis            2.50         2.48
u_correlator         1.04         1.14
u_traceback          0.60         0.60
u_slot_input         0.38         0.40
u_decision_link      0.16         0.16
Other units          0.39         0.39
Layout repair        1.72         2.05
Unnamed logic        1.02         1.08
Spare cells          0.28         0.30
===================  ===========  ===========

2.4 Layout
----------

The layout figures of both release runs are given in the following table.

==============================  ========================  ========================
Figure                          Release 1.4               Derivative
==============================  ========================  ========================
Die                             1,873.58 x 1,253.92 um    1,253.04 x 1,882.24 um
Standard cells, synthesized     32,095                    32,095
Clock gates in the layout       627 (147 ``sdlclkp_1``,   649 (130 ``sdlclkp_1``,
                                202 ``_2``, 278 ``_4``)   207 ``_2``, 312 ``_4``)
Registers                       5,630                     5,631
Cell area                       488,097 um2               492,400 um2
Wire                            2,219,879 um              2,362,555 um
Reset tree                      640 buffers               627 buffers
Spare cells                     558, none in use          567, none in use
Decap                           1,048 pF                  1,048 pF
Scan chains                     6 x 776, 1 x 777,         6 x 776, 1 x 777,
                                1 x 135                   1 x 135
Static IR drop, VGND / VPWR     0.132% / 0.130%           0.066% / 0.064%
DRC, LVS, antennas, density     clean                     clean
==============================  ========================  ========================

3. Mutants
==========

The mutant check of each release run is given below. The catch moves
between runs as proofs finish or not.

==================  ==============  ==============
Run                 All             Control
==================  ==============  ==============
East-west record    27 of 30        17 of 20
East-west release   27 of 30        17 of 20
Derivative record   26 of 30        17 of 20
Derivative release  27 of 30        18 of 20
==================  ==============  ==============

Every survivor is one that README section 6 lists for release 1.4: the
trellis's looked-up loss bit 6 and the flux estimator's upper-sum bit 7,
which ``trellis_compare`` and ``flux_compare`` catch, and
``u_kernel_fetch.g_read[1].value`` and ``u_trellis.finalist_value`` never
reset, the stamp load of ``u_traceback`` with ``start``, ``flushed`` with
``busy`` and the bridge's ``armed``, which are argued equivalent there.
The derivative's record run did not finish the proof for
``u_trellis.finalist_value``, and its release run proved the stamp-load
mutant equivalent.

4. Open
=======

The level-1 outputs of the derivative's core tree stand 137 ps apart at
ss, against about 100 ps (``runs/derivative-1.5.rst``, section 4). Metal
fill stays with the chip, and timing with the chip's fill, crosstalk and
shift mode with fill are not run. The SRAM figures rest on the
typical-only view with derates. The sign-off's ``rtl`` check rests some
compare points of the correlator's partial sums on random cycles, which
the project's own equivalence proves in full.
