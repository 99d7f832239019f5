==================================================
Release 1.8.1
==================================================

1. Result
=========

Release 1.8.1 is commit ``4eb6e44``. It corrects two statements of the
interface document (sections 5.1 and 6.1) and changes no source,
constraint, setting or script of release 1.8. ``make release`` was run in
a fresh clone of it beside the locked limits, with an empty build folder,
in 86 minutes. It synthesized both netlists, built the four layouts side
by side, then signed off the configurations in two lanes side by side
(the east-west block and the x8 derivative in one, the grade and the
north-south derivative in the other): for each, every project check with
its bad-input test on the final netlist and DEF, the whole sign-off with
``--record``, the worst paths and the power breakdown. It then ran
``signoff run --release`` for each in the same two lanes. The lock was
compared in every run and passed. The record runs wrote the figures of
release 1.8 again, and ``runs/signoff.csv`` in the clone was left equal
to the committed file.

The verdicts of the runs are given in the following table.

===========================  ==============================================================================
Run                          Verdict
===========================  ==============================================================================
East-west, ``--record``      SIGNOFF PASS ppm_demapper: 31 passed; not applicable: frozen, levels, record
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
===========================  ==============================================================================

The record runs read power 47.17, 48.27, 49.54 and 43.68 mW, setup
+0.158, +0.172, +0.108 and +0.110 ns and hold +0.141, +0.138, +0.116 and
+0.140 ns for the east-west block, the north-south and x8 derivatives and
the grade, the figures of release 1.8.

2. Netlists and layouts against release 1.8
===========================================

The SHA-256 sums of both synthesized netlists and the four routed DEFs of
the release build are those of release 1.8 (``runs/release-1.8.rst``,
section 2), as given below. The GDS files were not compared, since their
writer stamps the write time.

.. code-block:: text

   71f98512dbbfe6765bfba0d0e9b5502bc4afcab15f4fc0f8ae62880fd964c0b5  build/synth/ppm_demapper.v
   79a36e438546a6cf8f84ccba98c520de6cf8f5b2213f7e4c24804d0cff8a7d4c  build/x8/synth/ppm_demapper.v
   5e52a7356bb4fd68b7a2527c7d00b580843f73b48c4079fd026eb790757e9fa4  build/flow/final.def
   e1817805fb5956addc6bd4a7174ffd97309873083861e981231a88a7c2883d55  build/ns/flow/final.def
   dce76e8d75c6d49cbd8a2f2db99ef5cb2120c00bde5bd1901774521e6dd3d910  build/x8/flow/final.def
   b1cc5259b332508fcebc7f6687ff747e032bb5b0d3784ad885a574d1f6b6346f  build/xt/flow/final.def

3. Mutants
==========

The mutant figures of each run are given in the following table. The
mutant that never resets ``u_trellis.finalist_value`` survived in the runs
that caught 26 of 30 and was set aside in the x8 runs, and every survivor is
one that README section 6 lists (the runs' ``mutants/mutants.csv`` were
read).

===============  ====================  ====================
Configuration    Record run            Release run
===============  ====================  ====================
East-west        26 of 30, 18 of 20    26 of 30, 17 of 20
North-south      26 of 30, 17 of 20    26 of 30, 17 of 20
x8               27 of 30, 18 of 20    27 of 30, 18 of 20
Grade            26 of 30, 18 of 20    26 of 30, 18 of 20
===============  ====================  ====================
