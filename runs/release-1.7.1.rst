==================================================
Release 1.7.1
==================================================

1. Result
=========

Release 1.7.1 is commit ``e34cdb8``, a patch release of the project's
scripts in which each configuration names its constraint files once, in its
sign-off modes (``runs/patch-1.7.1.rst``, block specification, section
17). ``make release`` was run in a fresh clone of it beside the locked
limits, with an empty build folder, in 103 minutes. It synthesized both
netlists, built the four layouts side by side, then signed off the
configurations in two lanes side by side (the east-west block and the x8
derivative in one, the grade and the north-south derivative in the other):
for each, every project check with its bad-input test on the final netlist
and DEF, the whole sign-off with ``--record``, the worst paths and the power
breakdown. It then ran ``signoff run --release`` for each in the same two
lanes and ended with ``release_sums``. The lock was compared in every run
and passed. The record runs wrote the same figures to ``runs/signoff.csv``,
which stayed as committed.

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

The figures of each configuration are those of release 1.7: power 47.113,
48.123, 49.242 and 44.039 mW, setup +0.233, +0.143, +0.277 and +0.342 ns
and hold +0.141, +0.125, +0.139 and +0.140 ns for the east-west block, the
north-south and x8 derivatives and the grade.

2. Netlists and layouts against release 1.7
===========================================

``release_sums`` unpacked ``c8667c8`` (release 1.7) into
``build/release_sums``, built it there from its own files with the same
tools and thread count, the four layouts side by side, and compared the
SHA-256 sums. Both synthesized netlists and the four routed DEFs are equal
to release 1.7's, as given below. The GDS files were not compared byte for
byte, since their writer stamps the write time in the library and
structure headers; the equal DEFs and the unchanged GDS script stand for
them.

.. code-block:: text

   compare_sums: PASS equal to c8667c8, SHA-256 7004159419e6bbe47305b774f4a6cc2ba290ff8bc6db280b7dc5242e9cc73fb8  (build/synth/ppm_demapper.v)
   compare_sums: PASS equal to c8667c8, SHA-256 2edf16eb70537ba1adfdb56ef8e4fa368d4b440c82c65158aa4781fb69ef6199  (build/x8/synth/ppm_demapper.v)
   compare_sums: PASS equal to c8667c8, SHA-256 10ea7b9f6a5e1c8be09a5e6631207cb07fac33d02a0fbdd9016ca6f78443c798  (build/flow/final.def)
   compare_sums: PASS equal to c8667c8, SHA-256 d543b77aebbe68c8667595f955b982ddc1854abf747f964d8f59980e277fc158  (build/ns/flow/final.def)
   compare_sums: PASS equal to c8667c8, SHA-256 ef6ac578307322d38d52af41d28517341a3d63327c7c33c004761a14aca32948  (build/x8/flow/final.def)
   compare_sums: PASS equal to c8667c8, SHA-256 e915165dad3c43847c213b20269b544a17f793e1742df3c7cd0e212a82244ca7  (build/xt/flow/final.def)

The east-west sign-off's ``release_sums_test`` fed the comparison its two
bad inputs, and each was refused. Its lines are the bad inputs' output,
not a fault of the release:

.. code-block:: text

   release_sums_test, bad input (moved cell), must fail: compare_sums: FAIL the sums differ from moved_cell
   release_sums_test, bad input (missing DEF), must fail: compare_sums: FAIL reference build/checks/faults/missing.def cannot be read: No such file or directory
   release_sums_test: refused the moved cell and the missing DEF, as it must

The sign-off's rebuilt group passed in every run, so the committed models
and the pin and spare tables of all four configurations equal those that
the release built.

3. The x8 views
===============

The release wrote the x8 derivative's views under ``constraints/x8/``. Its
six Liberty models equal ``lib/x8/``, and so release 1.6's models, byte for
byte. Its six chip constraint files equal those of ``trial-171``, and
against those that release 1.6's commit (``e119c44``) writes from the same
layout each differs in two comment lines alone, four changed lines in all
(``runs/patch-1.7.1.rst``, section 3):

.. code-block:: text

   < # Written by scripts/views_sdc.tcl (make views) from constraints/func.sdc and the
   > # Written by scripts/views_sdc.tcl (make views) from constraints/x8/func.sdc and the
   < # block, the 2 on its own library cells among them. Slew limits and the
   > # block, the 4 on its own library cells among them. Slew limits and the

``lane_port_paths`` ran among the x8 derivative's project checks and found
no path between a port and a kernel lane in either mode at the three view
corners. The last two lines below are its test on the bad input, the shift
constraints without the case on ``scan_en``:

.. code-block:: text

   lane_port_paths: func ss_100C_1v60 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: func tt_025C_1v80 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: func ff_n40C_1v95 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift ss_100C_1v60 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift tt_025C_1v80 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift ff_n40C_1v95 in_to_lane 0 lane_to_out 0 fanin_ports 0 fanout_ports 0
   lane_port_paths: shift ss_100C_1v60 in_to_lane 16 lane_to_out 0 fanin_ports 1 fanout_ports 0
   lane_port_paths: refused no_scan_case, as it must

4. The endpoint classifier
==========================

The classifier's figures on release 1.4 at ss -40 °C and 10.0 ns, from
``runs/corners-1.4.rst`` as release 1.7 wrote it and as ``make
measure_corners`` wrote it again at ``3f57f10``, are given in the following
table. The release run does not run the measurement.

========================================  ==============  ==============  ==========
Figure                                    Before          After           Sign-off
========================================  ==============  ==============  ==========
Worst setup endpoint                      -1.317 ns       -1.317 ns       -1.315 ns
Worst core reset recovery                 +0.075 ns       -0.050 ns       -0.051 ns
Reset recovery endpoints failing          0               16              --
========================================  ==============  ==============  ==========

5. Mutants
==========

The mutant check of each run is given below. The catch moves between runs
as proofs finish or not.

=====================  ==============  ==============
Run                    All             Control
=====================  ==============  ==============
East-west record       27 of 30        17 of 20
East-west release      26 of 30        17 of 20
North-south record     26 of 30        17 of 20
North-south release    26 of 30        18 of 20
x8 record              27 of 30        18 of 20
x8 release             27 of 30        18 of 20
Grade record           27 of 30        17 of 20
Grade release          26 of 30        17 of 20
=====================  ==============  ==============

Every survivor is one that README section 6 lists. In the four runs that
caught 26 of 30, ``u_trellis.finalist_value`` never reset survived, since
its proof did not finish; it is one of the equivalent mutants there. This
is the first run of the grade in which it did.

6. Open
=======

Release 1.7.1 closes nothing in the blocks themselves, so each
configuration keeps what README section 2 lists as open for it. The
north-south and x8 derivatives are still signed off only at the
specification's three corners, and release 1.4's table at the grade's
corners is the only measurement there.
