=============================================
HESSITE-PPMD slot demapper: table of runs
=============================================

1. Runs
=======

Each run that decided something is listed below, newest last, with the commit
it ran on. Timing is at ``ss_100C_1v60`` with the functional constraints (5%
OCV, 0.4 ns setup uncertainty on ``core_clk``, 0.6 ns on ``fabric_clk``).
Placement figures use placement parasitics and ideal clocks; routed figures
are the sign-off's, with extracted parasitics and propagated clocks. Hold is
the worst over the corners. Area is standard-cell area without fill.

===========  ==============  ==========  ============  ==============  ===========  ============  ================  ===========  ============
Run          Commit          Stage       core WNS ns   fabric ns       TNS ns       hold ns       Overflow          DRC          Area um2
===========  ==============  ==========  ============  ==============  ===========  ============  ================  ===========  ============
synth-4      d2efa0b         synthesis   (estimate)    --              --           --            --                --           26,410 cells
synth-8      d2efa0b         synthesis   +0.02 est.    +7.53           --           --            --                --           30,506 cells
place-8      d2efa0b         placement   +0.037        +6.823          0.000        +0.238        not run           --           443,381
route-1      9794aab*        routed      +0.168        (met)           0.000        +0.131        none              6            495,500
route-4      b04eff1         routed      +0.312        (met)           0.000        +0.125        none              0            495,500
place-5      b1e5710         placement   +0.015        +7.647          0.000        +0.238        not run           --           448,590
route-5      b1e5710         routed      +0.145        (met)           0.000        +0.136        none              0            492,357
synth-c      82b25cd         synthesis   +0.06 est.    --              --           --            --                --           30,528 cells
closure      32f9299         routed      +0.195        (met)           0.000        +0.130        none              0            481,750
release      a072994         routed      +0.195        (met)           0.000        +0.130        none              0            481,750
signoff-11   b2df290         routed      +0.253        (met)           0.000        +0.130        none              0            490,890
release-11   01fd00e         routed      +0.253        (met)           0.000        +0.130        none              0            490,888
signoff-12   3cde997         ECO routed  +0.253        (met)           0.000        +0.130        none              0            490,888
base-12      9c0d2d3         routed      +0.253        (met)           0.000        +0.130        none              0            490,888
release-12   8225153         ECO routed  +0.253        (met)           0.000        +0.130        none              0            490,888
signoff-13   2eed807         routed      +0.116        (met)           0.000        +0.137        none              0            482,754
release-13   08f172c         routed      +0.116        (met)           0.000        +0.137        none              0            482,754
base-14      8216267         routed      -0.103        (met)           -0.518       +0.126        none              --           --
trial-14     39f4123         routed      +0.106        (met)           0.000        +0.141        none              0            482,740
signoff-14   7682cda         routed      +0.233        (met)           0.000        +0.141        none              0            488,097
release-14   45d0d71         routed      +0.233        (met)           0.000        +0.141        none              0            488,097
place-ns-kn  2ca25e7*        placement   -0.115        not read        -13.7        not read      not run           --           457,890
place-ns-ks  2ca25e7*        placement   +0.094        not read        0.000        not read      not run           --           440,320
trial-15     94c109e         routed      +0.143        (met)           0.000        +0.125        none              0            492,400
release-15   f00ce71         routed      +0.143        (met)           0.000        +0.125        none              0            492,400
place-x8-lw  d0d78ca*        placement   -0.244        not read        -28.9        not read      not run           --           not read
place-x8-sw  d0d78ca*        placement   -0.245        not read        -33.9        not read      not run           --           not read
trial-16     9f6e2a6         routed      +0.277        (met)           0.000        +0.139        none              0            495,231
release-16   e119c44         routed      +0.277        (met)           0.000        +0.139        none              0            495,231
trial-17a    5790b4c         routed      +1.499        (met)           0.000        +0.140        none              0            511,883
trial-17     696034a         routed      +1.499        (met)           0.000        +0.140        none              0            511,887
release-17   c8667c8         routed      +1.499        (met)           0.000        +0.140        none              0            511,887
release-171  e34cdb8         routed      +1.499        (met)           0.000        +0.140        none              0            511,887
pre-18       8da0051         routed      +0.138        (met)           0.000        +0.140        none              0            484,430
trial-18     85fe0ad         routed      +0.158        (met)           0.000        +0.141        none              0            483,337
trial-18ns   85fe0ad         routed      +0.172        (met)           0.000        +0.138        none              0            490,429
trial-18x8   85fe0ad         routed      +0.108        (met)           0.000        +0.116        none              0            494,349
trial-18xt   85fe0ad         routed      +0.869        (met)           0.000        +0.140        none              0            509,118
release-18   f603870         routed      +0.158        (met)           0.000        +0.141        none              0            483,337
release-181  4eb6e44         routed      +0.158        (met)           0.000        +0.141        none              0            483,337
===========  ==============  ==========  ============  ==============  ===========  ============  ================  ===========  ============

The run marked * ran on the working tree that became that commit, before
its last two fixes (section 2 of ``first_signoff.rst``). ``signoff-12`` is
``make signoff`` of release 1.2 on the ECO layout, whose sign-off failed
only ``record`` (no row for the ECO yet), and ``base-12`` is
``make signoff-1.1`` on the rebuilt 1.1 database, which ended in SIGNOFF
PASS with 32 checks passed. ``signoff-13`` is ``make signoff`` of release
1.3 before its figures were recorded, which failed only ``record``; its
core figure is the recovery of ``core_rst_n`` (setup alone +0.170 ns), and
``release-13`` built the same DEF, byte for byte. ``base-14`` is the
layout of release 1.3's RTL synthesized at the 10.0 ns core clock of
release 1.4, timed by ``signoff run --only timing``; its core figure is
the recovery of ``core_rst_n`` (setup alone +0.104 ns). ``trial-14``
and ``signoff-14`` are ``make signoff`` of release 1.4 before and after
the balance of the upper clock tree, each of which failed only
``record``; their core figures are setup at func ss with a 10.0 ns clock.
``release-14`` built the DEF of ``signoff-14``, byte for byte.
``place-ns-kn`` and ``place-ns-ks`` are the north-south derivative through
placement in its two macro arrangements, ``kernel_north`` and
``kernel_south`` (block specification, section 14.4), on the working tree
that became commit 2ca25e7, before its spare stage sampled the rows by
height on a 150 um grid (it then sampled them as the east-west block does,
on a 140 um grid). Their core figures after repair are the
recovery of ``core_rst_n`` at a register's reset pin, and before repair
their worst setup slack was -3.670 and -0.649 ns. ``trial-15`` is
the derivative's layout of ``94c109e`` with the sign-off's parasitics,
electrical, slack, clocks, power, IR, DRC, LVS, antenna, routing, grid,
macro and placement groups (``signoff run --only``, folders ``el8`` and
``pd8``) and the project checks ``clock_insertion``, ``decap``,
``scan_shift``, ``count_spares``, ``utilization``, ``fill_cost`` and
``tree_levels``. The bench, coverage, mutant, equivalence and gate-level
groups and the other project checks ran in full on the derivative's step-3
layout (``runs/derivative-1.5.rst``), and the release run repeats every
one. ``release-15`` is ``make release`` of commit ``f00ce71``, which ran
both configurations. Its row gives the derivative, whose routed DEF is
that of ``trial-15`` byte for byte, and the east-west block's routed DEF
is that of ``release-14`` byte for byte (``runs/release-1.5.rst``).
``place-x8-lw`` and ``place-x8-sw`` are the x8 derivative through
placement in its two macro arrangements, ``lanes_west`` and
``survivors_west`` (block specification, section 15.6), on the working
tree that became commit d0d78ca, before its spare settings and before the
flux estimator's guide (the spare stage then ran as in the east-west
block). Their core figures are after repair, and before repair their
worst setup slack was -1.054 and -5.648 ns. ``trial-16`` is ``make
signoff-config CONFIG=ppm_demapper_x8`` on the derivative's layout of
``9f6e2a6``: every project check and the whole sign-off run, which failed
only ``record`` (the derivative's figures were not yet recorded). The
project checks that read the RTL alone ran on the same RTL at ``6fa30e5``
and again with the others on ``9f6e2a6``. ``release-16`` is ``make
release`` of commit ``e119c44``, which ran the three configurations. Its
row gives the x8 derivative, whose routed DEF is that of ``trial-16`` byte
for byte, and the east-west and north-south routed DEFs and the shared
netlist are those of release 1.5 byte for byte (``runs/release-1.6.rst``).
``trial-17a`` and ``trial-17`` are ``make signoff-config
CONFIG=ppm_demapper_xt`` on the extended-temperature grade's layouts of
``5790b4c`` and ``696034a``, at 12.5 ns and five corners; their core
figure is at ss 100 °C as in the other rows, and at ss -40 °C their setup
is +0.342 ns. ``trial-17a`` failed ``clock_insertion`` on two decoder
registers, and both failed only ``record`` of the sign-off. The runs
``release14-corners-10.0`` and ``-12.5`` (``make measure_corners``), the
tree variants E to K at global routing and the layout trials xt-1 to R4
of the grade are recorded in ``runs/corners-1.4.rst`` and
``runs/grade-1.7.rst``.
``release-17`` is ``make release`` of commit ``c8667c8``, which ran the
four configurations. Its row gives the grade, whose routed DEF is that of
``trial-17`` byte for byte, and both netlists and the east-west,
north-south and x8 routed DEFs are those of release 1.6 byte for byte
(``runs/release-1.7.rst``).
``trial-171`` built the four layouts with their GDS and views from the
scripts of ``e12d378``, which take each configuration's constraint files
from its sign-off modes; every routed DEF, model and pin and spare table
equals release 1.7's, and it ran no sign-off, so it has no row. The runs
``release14-corners-10.0`` and ``-12.5`` were made again at ``3f57f10``,
with the east-west shift file and the endpoint classifier reading the
parasitics first (``runs/patch-1.7.1.rst``).
``release-171`` is ``make release`` of commit ``e34cdb8``, which ran the
four configurations. Its row gives the grade, and both netlists and the
four routed DEFs are those of release 1.7 byte for byte
(``runs/release-1.7.1.rst``).
``pre-18`` is the first layout of the east-west block from the repaired
netlist, with the scripts of commit ``8da0051``, signed off whole; it and
the first layouts of the other three configurations failed the slew limit
on the nets of their trees (``runs/repair-1.8.rst``, section 2).
``trial-18``, ``trial-18ns``, ``trial-18x8`` and ``trial-18xt`` are ``make
signoff-config`` of the four configurations on their final layouts, built
with the scripts of ``85fe0ad`` (the east-west block's routed DEF with
those of ``e6bc7c3``, which it equals byte for byte): every project check
and the whole sign-off run, which failed only ``record``. The grade's row
gives ss 100 °C, and at ss -40 °C its setup is +0.110 ns.
``release-18`` is ``make release`` of commit ``f603870``, which ran the
four configurations. Its row gives the east-west block, and both netlists
and the four routed DEFs are those of the ``trial-18`` runs byte for byte
(``runs/release-1.8.rst``).
``release-181`` is ``make release`` of commit ``4eb6e44``, which ran the
four configurations. Its row gives the east-west block, and both netlists
and the four routed DEFs are those of release 1.8 byte for byte
(``runs/release-1.8.1.rst``).

2. Records
==========

- ``first_synthesis.rst``: first synthesis, cell count against the plan, and
  the choice of ``TRELLIS_STATES``.
- ``first_placement.rst``: outline, utilization and placed timing.
- ``first_signoff.rst``: clock trees, routing and the whole sign-off runs,
  with the report of the passing run.
- ``signoff.csv``: the figures of the last record run of each
  configuration, written by the sign-off command with ``--record``:
  ``ppm_demapper``, ``ppm_demapper_ns``, ``ppm_demapper_x8`` and
  ``ppm_demapper_xt`` from release 1.8, and ``ppm_demapper-eco`` from
  release 1.2.
- ``closure.rst``: the layout with the fixes of the layout review, its
  trial layouts and the whole sign-off run on it.
- ``release-1.0.rst``: the release run from a clean checkout.
- ``sram_margin.txt``, ``sram_paths_ss.txt``, ``pin_nets.txt``: generated
  reports named in ``closure.rst``.
- ``release-1.1.rst``: the release run of release 1.1 from a clean
  checkout, with the runs that led to it, the worst paths and the figures
  beside those of 1.0.
- ``worst_paths-1.1.txt``: an excerpt of the reports of ``make worst_paths``
  in that run.
- ``eco-1.2.rst``: the ECO of release 1.2, its gate map, nets and layers,
  and every attempt that failed.
- ``release-1.2.rst``: the release run of release 1.2 from a clean
  checkout beside the locked limits, with the 1.1 configuration in the same
  session, and the figures of 1.2 beside those of 1.1.
- ``eco_paths-1.2.txt`` and ``worst_paths-1.2.txt``: excerpts of the
  reports of ``make eco_paths`` and ``make worst_paths`` in that run.
- ``release-1.3.rst``: the release run of release 1.3 from a clean
  checkout beside the locked limits, with the figures of 1.3 beside those
  of 1.2.
- ``worst_paths-1.3.txt``: an excerpt of the reports of ``make worst_paths``
  in that run.
- ``power-1.3.rst``: the power recovery of release 1.3, the figure of
  each step at the clock tree, on the routed layout and at sign-off, and
  every attempt that failed.
- ``release-1.4.rst``: the release run of release 1.4 from a clean
  checkout beside the locked limits, with the figures of 1.4 beside those
  of 1.3.
- ``worst_paths-1.4.txt``: an excerpt of the reports of ``make worst_paths``
  in that run.
- ``speed-1.4.rst``: the speed grade of release 1.4, the failing
  endpoints of the 1.3 layout at 10 ns by class, the flow's timer against
  the sign-off's, each step's figures and every attempt that failed.
- ``layout.png``: the routed layout of the east-west block in
  ``trial-18``, written by ``make final_image``.
- ``derivative-1.5.rst``: the north-south derivative of release 1.5, the
  comparison of its two macro arrangements at placement with their density
  maps and worst slack by path class, and each step's figures.
- ``release-1.5.rst``: the release run of release 1.5 from a clean
  checkout beside the locked limits, with both configurations and the
  comparison of the shared netlist and the east-west routed DEF with
  release 1.4's.
- ``worst_paths-1.5.txt``: an excerpt of the reports of ``make worst_paths``
  for the derivative in that run.
- ``layout_ns.png``: the routed layout of the derivative in ``trial-18``,
  written by ``make final_image CONFIG=ppm_demapper_ns``.
- ``derivative-1.6.rst``: the x8 derivative of release 1.6, the
  comparison of its two macro arrangements at placement with their density
  maps, the half-cycle read by lane and the worst slack by path class,
  each step's figures and every attempt that failed.
- ``release-1.6.rst``: the release run of release 1.6 from a clean
  checkout beside the locked limits, with the three configurations and the
  comparison of the shared netlist and both released routed DEFs with
  release 1.5's.
- ``worst_paths-1.6.txt``: an excerpt of the reports of ``make
  worst_paths`` for the x8 derivative in that run.
- ``layout_x8.png``: the routed layout of the x8 derivative in
  ``trial-18``, written by ``make final_image CONFIG=ppm_demapper_x8``.
- ``x8_lanes_west_density.png``, ``x8_survivors_west_density.png``,
  ``x8_lanes_west_congestion.png`` and ``x8_survivors_west_congestion.png``:
  the density and the placer's routing estimate of the x8 derivative's two
  arrangements at placement without the guide, written by
  ``scripts/placement_maps.tcl`` and scaled down to 60 %.
- ``corners-1.4.rst``: release 1.4's routed layout at the grade's five
  corners at 10.0 and 12.5 ns, written by ``scripts/corner_table.py``
  (``make measure_corners``), last at ``3f57f10`` in release 1.7.1.
- ``grade-1.7.rst``: the extended-temperature grade of release 1.7, the
  measured table's main rows, the tree variants at global routing, the
  layout trials, each step's figures and every attempt that failed.
- ``release-1.7.rst``: the release run of release 1.7 from a clean
  checkout beside the locked limits, with the four configurations, the
  comparison of both netlists and the three released routed DEFs with
  release 1.6's, and the grade beside release 1.4.
- ``worst_paths-1.7.txt``: an excerpt of the reports of ``make
  worst_paths`` for the grade in that run, at its five corners.
- ``layout_xt.png``: the routed layout of the grade in ``trial-18``,
  written by ``make final_image CONFIG=ppm_demapper_xt``.
- ``patch-1.7.1.rst``: release 1.7.1, the constraint files that each
  stage reads by configuration before and after, the layouts and views
  rebuilt with the new scripts, the x8 views under their own constraints
  with the search of paths between ports and lanes, and the endpoint
  classifier before and after.
- ``release-1.7.1.rst``: the release run of release 1.7.1 from a clean
  checkout beside the locked limits, with the four configurations, the
  comparison of both netlists and the four routed DEFs with release 1.7's,
  the x8 views and lane paths, and the classifier before and after.
- ``repair-1.8.rst``: release 1.8, the two repairs with their tests
  before and after, the first layouts of the new netlists and the changes
  of the flow and settings that they needed, and the trial sign-off of the
  four configurations.
- ``release-1.8.rst``: the release run of release 1.8 from a clean
  checkout beside the locked limits, with the four configurations and the
  comparison of both netlists and the four routed DEFs with those of
  ``trial-18``.
- ``release-1.8.1.rst``: the release run of release 1.8.1 from a clean
  checkout beside the locked limits, with the four configurations and the
  comparison of both netlists and the four routed DEFs with those of
  release 1.8.
- ``ns_kernel_north_density.png``, ``ns_kernel_south_density.png``,
  ``ns_kernel_north_congestion.png`` and ``ns_kernel_south_congestion.png``:
  the density and the placer's routing estimate of the two macro
  arrangements at placement, written by ``scripts/placement_maps.tcl``
  and scaled down to 60 %.
