==================================================
Extended-temperature grade of release 1.7
==================================================

1. Result
=========

``ppm_demapper_xt`` is release 1.4's netlist on release 1.4's floorplan,
laid out again at 80 MHz for -40 to 100 °C at 1.60 to 1.95 V and timed at
five corners (block specification, section 16). The layout of commit
``696034a``, run ``trial-17``, passed every group of the sign-off but
``record`` at the five corners and every project check. It meets setup at
ss -40 °C by +0.342 ns (+1.499 ns at ss 100 °C), hold by +0.140 ns at
ff -40 °C and core recovery by +2.723 ns cold, with every slew under
0.5 ns, the latest core sink at 2.918 ns in shift mode at ss -40 °C
(release 1.4: 3.952 ns), the binner and decoder groups 29.3 ps apart cold,
the port registers within 0.414 ns of their mean and clock slew at
126 ps (tt). It draws 44.04 mW on the workload at tt and 80 MHz, with
0.13% of IR drop, and DRC, LVS, antennas and the density rules are clean.
The release run is recorded
in ``runs/release-1.7.rst``, and the routed layout is pictured in
``runs/layout_xt.png``.

2. Release 1.4 at the five corners
==================================

The sign-off timed release 1.4's routed layout, built from the present
scripts byte for byte (DEF ``10ea7b9f6a5e``), at the five corners in both
modes, at 10.0 and at 12.5 ns, in the runs ``release14-corners-10.0`` and
``release14-corners-12.5`` (``make measure_corners``). The table of those
runs, with the late endpoints by unit and path class, the cells on the
worst paths, the survivor reads, the clock insertion and the level
arrivals, is ``runs/corners-1.4.rst``. Its main rows are given below.

==================================  ============  ============  ============  ============  ============
Figure                              ss -40 °C     ss 100 °C     tt            ff -40 °C     ff 100 °C
==================================  ============  ============  ============  ============  ============
Setup, func, 10.0 ns                -1.315        +0.233        +2.080        +2.552        +2.541
Setup, func, 12.5 ns                +1.185        +1.807        +3.362        +3.989        +3.952
Hold, func                          +0.496        +0.565        +0.267        +0.141        +0.159
Core recovery, 10.0 ns              -0.051        +0.637        +1.831        +2.356        +2.369
Survivor read to traceback, 10 ns   +0.328        +0.756        +2.204        +2.830        +2.808
Survivor read to FIFO, 10 ns        +0.242        +0.557        +2.112        +2.740        +2.702
Latest core sink, func / shift      3.878/3.952   3.280/3.331   1.770/1.800   1.174/1.195   1.198/1.216
Level-1 slew, worst pin             0.634         0.463         0.293         0.216         0.206
Pins over 0.5 ns of slew            587           0             0             0             0
==================================  ============  ============  ============  ============  ============

At 10.0 ns, 999 endpoints miss at ss -40 °C, by 443 ns in all: 532 in the
trellis loop, 288 in the trellis feed, 145 in the correlator and 18 in the
flux estimator, whose slot input into its sums is the worst path
(-1.317 ns on the classifier, four full adders on it). The survivor reads
lose 0.43 and 0.32 ns cold, where the plan had estimated 1.3 to 1.5 ns,
because the macro's typical view keeps one derate at every corner and only
the cells around it slow down. At 12.5 ns every data path passes at every
corner, and the layout fails the sign-off only on the slew of 587 pins of
the core tree's level-1 nets at ss -40 °C, while the insertion check finds
3,575 sinks over 3.5 ns in func mode. Both are tree faults, which a new
layout at 12.5 ns must mend.

The classifier (``scripts/endpoint_table.tcl``) reads the constraints
before the parasitics, so the register to which it refers the port budgets
is chosen on unextracted clock nets. Its port and recovery classes read
+0.075 ns where the sign-off reads -0.051 ns at ss -40 °C; its setup
classes agree with the sign-off within 2 ps.

3. Clock tree plan
==================

The tree was planned on the estimate at global routing of the grade's own
placement (``build/xt/flow/3_place.odb``), each variant built through the
clock tree, its repair and the global routes with the grade's corners. The
table gives the latest core sink on the layout tool's clock latency
report (late, derated) and the worst setup slack of the core clock after
repair, in func mode, with the shift figure after the slash.

=====  ============================================  ==================  ==================  =======  =======
Run    Tree                                          Latest sink,        Latest sink,        Setup,   Setup,
                                                     ss -40 °C, ns       ss 100 °C, ns       -40 °C   100 °C
=====  ============================================  ==================  ==================  =======  =======
E      release 1.4's tree with the level-1 balance   4.003 / 4.082       3.371 / 3.426       +0.141   +1.126
A      balance left out                              3.624 / 3.698       3.045 / 3.096       +0.164   +1.131
B      A, level 1 of 12 sinks                        3.598 / 3.673       3.042 / 3.094       +0.096   +0.879
C      B, level 2 of 4 sinks                         3.577 / 3.651       3.030 / 3.082       +0.146   +1.048
D      A, no level 2, 53 roots, level 1 of 12        4.473 / 4.556       3.734 / 3.792       +0.320   +1.310
F      D, top level not pulled to the pin            4.482 / 4.577       3.739 / 3.805       +0.304   +1.283
G      A, no level 2, 33 roots                       3.962 / 4.042       3.350 / 3.405       +0.448   +1.495
H      B with clkinv_16 trunk cells                  3.093 / 3.168       2.930 / 2.982       +0.247   +1.388
J      A with clkinv_16 trunk cells                  2.965 / 3.041       2.713 / 2.765       +0.495   +1.418
K      H with clkinv_8 trunk cells                   3.335 / 3.411       3.162 / 3.214       +0.288   +1.308
=====  ============================================  ==================  ==================  =======  =======

Runs D to K repair setup 0.2 ns past zero and build the reset tree with
five sinks over 800 um at level 2, the others as release 1.4. On variant B the
latest sink's clock path reads, cold, 0.553 ns at the pin buffer's output,
1.180 ns at the root, 1.964 ns at level 2, 2.614 ns at level 1, 3.147 ns
at the clock gate and 3.598 ns at the leaf buffer. A ``clkbuf_16`` with
0.116 pF of load took 0.437 ns there, so the stage count sets the
insertion and the loads do not. Removing level 2 loads the pin buffer with
every root (D, F: 0.97 ns of slew at the roots' inputs). Inverting trunk
cells of one stage each (J) take 0.66 ns off the latest sink cold against
A; the balance costs 0.38 ns (E against A). J is the plan of the block
specification, section 16.4, with one ``clkbuf_16`` repeater in each
matched branch, which in J read 0.68 ns of slew at the decoder head cold
without it.

4. Layout trials
================

Each trial is a whole layout of the grade with the settings of the plan
and one change, judged by the sign-off's timing groups (corners,
parasitics, slack, clocks, electrical) at the five corners.

=====  =====================================================  ===========  ===========  ====================================
Run    Change                                                 Setup, ns    Hold, ns     Slew at ss -40 °C
=====  =====================================================  ===========  ===========  ====================================
xt-1   plan J, reset level 2 of 5 over 800 um                 +0.353       +0.141       12 pins over, 0.651 ns at the reset
                                                                                        logic buffer, 0.633 ns at the roots
xt-2   logic buffer at the pin with a repeater                +0.228       +0.140       10 over, 0.562 ns at a level-2
                                                                                        input, 0.535 ns at level 1
xt-3   reset level 2 of 4 over 600 um, top pulled half way    +0.332       +0.142       8 over, 0.526 ns at level 1
R1     xt-3, nets above level 0 twice as wide and spaced      +0.031       +0.139       22 over, 0.698 ns at level 1
R2     xt-3, nets above level 0 on met3 and met4              +0.406       +0.140       5 over, 0.505 ns at level 1
R3     R2, top pulled a third of the way, as in 1.4           +0.342       +0.140       none
R4     R2, top pulled a fifth of the way                      +0.430       +0.142       2 over, 0.605 ns at a level-2 input
=====  =====================================================  ===========  ===========  ====================================

Setup and hold are the worst of every corner and mode. Every trial passed
the slack, clocks and corners groups; only the reset tree's slews failed.
The reset tree's nets routed as signals ran mostly on met1 and met2 (the
routed ``core_rst_n_level2_3_net`` held 27 met1 and met2 segments against
12 on met3 and met4), and the wider rule of R1 only added capacitance. R3
is the layout of commit ``5790b4c``, which the flow built again in its own
folder byte for byte (``e99642dcbe3f``). On it the sign-off's groups
passed, but ``clock_insertion`` found the decoder's ``dec_valid`` and
``credit_returned`` registers 100.2 and 98.6 ps ahead of their group's
mean at ss 100 °C, against 100 ps (run ``trial-17a``, every other group
and project check passing). The routed repair of commit ``696034a`` gives
their two leaf buffers a delay buffer's master, and the groups then stand
27.0 ps apart at ss 100 °C (run ``trial-17``, DEF ``e915165dad3c``).

5. Steps
========

The flow's own figures of the final layout at each stage are given below:
the worst setup slack of the core clock at each slow corner and its worst
hold at each fast corner in func mode, and the latest core sink on the
layout tool's latency report. The placement is timed at ss 100 °C alone,
with ideal clocks.

=========================  ==========  ==========  ==========  ==========  ==============
Stage                      Setup       Setup       Hold        Hold        Latest sink,
                           ss 100 °C   ss -40 °C   ff -40 °C   ff 100 °C   ss -40 °C
=========================  ==========  ==========  ==========  ==========  ==============
Placement                  +1.070      --          --          --          --
Clock trees, unrepaired    -2.578      -7.054      -0.056      -0.048      2.741
Clock trees, repaired      +1.337      +0.354      +0.103      +0.121      2.751
Global routes, repaired    +1.412      +0.374      +0.102      +0.124      2.962
Routed and extracted       +1.497      +0.341      +0.094      +0.113      2.876
After the routed repair    +1.498      +0.341      +0.140      +0.159      2.876
With decap (final)         +1.498      +0.341      +0.140      +0.159      2.876
Sign-off (``trial-17``)    +1.499      +0.342      +0.140      +0.159      2.842
=========================  ==========  ==========  ==========  ==========  ==============

6. Attempts that failed
=======================

- The first grade layout stopped in the balance stage, which still ran one
  round of tuning with the balance left out. The stage now keeps the
  routed tree as it stands in that case.
- Trials xt-1 to xt-3, R1, R2 and R4 of section 4 each failed the slew
  limit at ss -40 °C on the reset tree.
- Tree variants A to G of section 3 kept release 1.4's buffer stages and
  none brought the latest sink under 3.5 ns cold on the estimate.
