==================================================
Release 1.2
==================================================

1. Result
=========

Release 1.2 is commit ``8225153``. It is release 1.1 with
``STATUS.ERASURE_SENT`` made in metal on spare cells of the rebuilt routed
database of 1.1 (``runs/eco-1.2.rst``). ``make release`` was run in a fresh
clone of it beside the locked limits, with an empty build folder. It
rebuilt the 1.1 netlist, layout, GDS and views, applied the ECO, ran every
project check with its bad-input test on the ECO netlist and DEF, recorded
the figures with ``--record`` in ``runs/signoff.csv`` (SIGNOFF PASS, 32
passed, record not applicable), reported the worst paths and the paths of
the change, ran ``signoff run --release``, which ended in SIGNOFF PASS with
nothing open, and then ran ``make signoff-1.1`` on the rebuilt 1.1 database
in the same session, which also ended in SIGNOFF PASS.

The clone stood beside the locked limits, so ``lock`` was compared in both
runs and passed. The routed DEF of 1.1 that the clone rebuilt is byte for
byte the DEF of the release run of 1.1, and the ECO DEF is byte for byte
that of the ``signoff-12`` run. The verdict lines of the release run are
given below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  crossings    8 of 8 items passed, 64 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  slack        42 of 42 items passed, 100 s
   PASS  corners      12 of 12 items passed, 103 s
   PASS  macros       7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  constrained  19 of 19 items passed, 158 s
   PASS  clocks       16 of 16 items passed, 158 s
   PASS  sdc          21 of 21 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 162 s
   PASS  frozen       11 of 11 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  routing      6 of 6 items passed, 240 s
   PASS  power        4 of 4 items passed, 350 s
   PASS  ir           2 of 2 items passed, 422 s
   PASS  lvs          10 of 10 items passed, 462 s
   PASS  rtl          7 of 7 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 746 s
   PASS  drc          3 of 3 items passed, 767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 47 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper-eco: 33 passed; not applicable: levels

The last line of the sign-off of ``make signoff-1.1`` in the same session
is given below. It passed ``lock`` (2 of 2 items) and ``rebuilt`` against
the views of release 1.1, and every project check passed on the rebuilt
1.1 netlist and DEF. The whole ``make release`` took 51 minutes.

.. code-block:: text

   SIGNOFF PASS ppm_demapper: 32 passed; not applicable: frozen, levels

2. Slack
========

The slack by mode and corner of the release run is given below beside that
of release 1.1, with extracted parasitics, 5% OCV, and the SRAM derates of
the block specification, section 9.2. Each release has two columns a
side: the setup and hold items alone, and the worst of every check of that
side (setup, output, recovery; hold, output, removal), from
``scripts/slack_table.py`` on each release run's report.

=======  ==============  ========  ========  ========  ========  ========  ========  ========  ========
Mode     Corner          Setup     Setup     Hold      Hold      Late      Late      Early     Early
                         1.1       1.2       1.1       1.2       1.1       1.2       1.1       1.2
=======  ==============  ========  ========  ========  ========  ========  ========  ========  ========
func     ss_100C_1v60    +0.253    +0.253    +0.557    +0.557    +0.253    +0.253    +0.493    +0.493
func     tt_025C_1v80    +3.174    +3.174    +0.249    +0.249    +2.796    +2.796    +0.249    +0.249
func     ff_n40C_1v95    +3.853    +3.853    +0.130    +0.130    +3.017    +3.017    +0.130    +0.130
shift    ss_100C_1v60    +4.129    +4.115    +0.593    +0.593    +4.129    +4.115    +0.593    +0.593
shift    tt_025C_1v80    +8.378    +8.349    +0.249    +0.249    +8.378    +8.349    +0.249    +0.249
shift    ff_n40C_1v95    +9.994    +9.940    +0.131    +0.131    +9.994    +9.940    +0.131    +0.131
=======  ==============  ========  ========  ========  ========  ========  ========  ========  ========

Only setup in shift mode moved, by 14 to 54 ps. Its worst path is the
bound from ``u_host_bridge.core_address[3]`` to the response register of
read data bit 9, which passes the STATUS decode that the change now loads;
it keeps 4.1 ns. Hold stays +0.130 ns at func ff, on the same path as in
1.1 (``ahb_hwdata[26]`` into the bridge register).

3. Paths of the change
======================

The paths of the change, from ``make eco_paths`` on the sign-off's
parasitics, are given below (``runs/eco_paths-1.2.txt``). Setup is at ss
and hold at ff.

==========  =====  =====================================  ==============  =============
Path        Mode   From, to                               Setup, ss (ns)  Hold, ff (ns)
==========  =====  =====================================  ==============  =============
event       func   decision registers to the bit's D      +5.882          +1.199
clear       func   bridge address and ``busy`` to D       +5.478          +1.038
bit held    func   the bit's Q to its D                   --              +0.656
read        func   the bit's Q to ``response_data[12]``   +8.913          +0.684
scan in     shift  ``g_counter[2].value[15]`` to SCD      +37.613         +0.313
scan out    shift  the bit's Q to ``g_counter[2]          +37.971         +0.221
                   .value[14]`` SCD
==========  =====  =====================================  ==============  =============

4. Figures
==========

The other figures of the release runs are given in the following table.

=====================================  ======================  ======================
Figure                                 Release 1.1             Release 1.2
=====================================  ======================  ======================
Standard cells, synthesized            30,528                  30,521 (patched RTL
                                                               alone; the layout keeps
                                                               the 30,528 of 1.1)
Cells placed, with taps and spares     46,370                  46,370
Spare cells in use                     none                    17 gates, 1 flop
Registers                              5,313                   5,314
Scan chains, flops                     739, 740, 740, 739,     739, 740, 740, 740,
                                       740, 740, 740, 135      740, 740, 740, 135
Cell area                              490,888 um2             490,888 um2
Wire, all layers                       2,267,480 um            2,270,088 um
Wire, met1 / met2 / met3 / met4        688,277 / 702,585 /     688,280 / 703,465 /
(um)                                   517,398 / 359,220       519,123 / 359,220
Vias                                   388,113                 388,516
Layers changed                         --                      met1 to met3, mcon, via,
                                                               via2
Power at the workload                  56.81 mW                56.81 mW
Static IR drop                         0.16% (2.9 mV)          0.16% (2.9 mV)
Mutants caught (all / control)         28 of 30 / 17 of 20     27 of 30 / 17 of 20
Coverage, lines / branches             100% / 99.7%            100% / 99.7%
DRC, LVS, antennas, density            clean                   clean
Sign-off                               SIGNOFF PASS            SIGNOFF PASS
=====================================  ======================  ======================

The mutant draws differ because the RTL differs; the record run of 1.2
caught 28 of 30. No survivor of either draw is in the new logic (README,
section 6).

5. Not run
==========

The chip's own metal fill, crosstalk and the SRAMs at other than their
typical view were not timed, as for release 1.1. Density and the cost of
fill in timing were measured on the 1.1 layout; release 1.2 adds 2.6 mm of
wire, about 0.1%.
