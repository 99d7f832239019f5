==================================================
Release 1.1
==================================================

1. Result
=========

Release 1.1 is commit ``01fd00e``. It keeps the RTL, outline, macros, pins,
power grid and clock structure of release 1.0 and adds decap, spare cells,
the kit's density rules in the sign-off, the cost of metal fill in timing,
and reset crossings driven from buffers of their own. ``make release`` was
run in a fresh clone of it, with an empty build folder. It rebuilt the
netlist, the layout, the GDS and the views, ran every project check with
its bad-input test, recorded the figures with ``--record`` in
``runs/signoff.csv`` (SIGNOFF PASS, 30 passed), reported the worst paths,
and then ran ``signoff run --release``, which ended in SIGNOFF PASS with
nothing open (31 passed; lock, frozen and levels not applicable).

The clone stood outside the folder that holds the locked limits, so the
``lock`` check of both runs had nothing to compare (N/A). The lock was
therefore compared on its own in a clean clone of the same commit beside
the locked limits, where ``signoff run --only lock`` passed (2 of 2 items)
and ``signoff lock`` printed LOCK PASS. The routed DEF of the release run is
byte for byte the DEF of the ``signoff-11`` run. The verdict lines of the
release run are given below, less the ``lock`` line.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  crossings    8 of 8 items passed, 64 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  macros       7 of 7 items passed, 117 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  corners      12 of 12 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  clocks       16 of 16 items passed, 202 s
   PASS  constrained  19 of 19 items passed, 204 s
   PASS  sdc          21 of 21 items passed, 209 s
   PASS  exceptions   3 of 3 items passed, 213 s
   PASS  routing      6 of 6 items passed, 259 s
   PASS  power        4 of 4 items passed, 309 s
   PASS  ir           2 of 2 items passed, 358 s
   PASS  lvs          10 of 10 items passed, 515 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  drc          3 of 3 items passed, 981 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 63 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ppm_demapper: 31 passed; not applicable: lock, frozen, levels

2. Slack
========

The slack by mode and corner of the release run is given below beside that
of release 1.0, with extracted parasitics, 5% OCV, and the SRAM derates of
the block specification, section 9.2. The setup figure of 1.0 at func ss
was the recovery bound of the core reset into the fabric-side synchronizer
(+0.195 ns); the figures below are the worst of every check.

=======  ==============  ===========  ===========  ===========  ===========
Mode     Corner          Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
=======  ==============  ===========  ===========  ===========  ===========
func     ss_100C_1v60    +0.195       +0.253       +0.552       +0.557
func     tt_025C_1v80    +1.777       +3.174       +0.250       +0.249
func     ff_n40C_1v95    +2.328       +3.853       +0.130       +0.130
shift    ss_100C_1v60    +3.417       +4.129       +0.596       +0.593
shift    tt_025C_1v80    +7.966       +8.378       +0.260       +0.249
shift    ff_n40C_1v95    +9.683       +9.994       +0.137       +0.131
=======  ==============  ===========  ===========  ===========  ===========

Correction, added with release 1.2: the 1.1 column above gives the setup
and hold items, not the worst of every check as the paragraph before the
table says. The worst of every check, from ``scripts/slack_table.py`` on
the same report, is +2.796 ns at func tt and +3.017 ns at func ff on the
late side (recovery of ``fabric_rst_n`` into ``u_fabric_reset_core``) and
+0.493 ns at func ss on the early side (removal). Every other entry of the
column is also the worst of every check.

Hold at ff is +0.12995 ns against +0.13035 ns in 1.0, on the same kind of
path (``ahb_hwdata[26]`` into ``u_host_bridge.core_write_data[26]``). The
path is an input port straight into a register, above the 0.10 ns hold
margin of the repair, which leaves it alone, so its slack follows the
fabric tree's insertion and not the room for hold buffers. Every repair
round placed its cells before the decap went in (``6_1_eco.log``: 280, 25
and 5 new or resized cells in three rounds, all legalized).

3. Figures
==========

The other figures of the release run are given in the following table.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 1.1
=====================================  ======================  ======================
Standard cells, synthesized            30,528                  30,528
Spare cells                            none                    549 (61 groups, 1.8%)
Standard-cell area, no fill or decap   481,753 um2             490,888 um2
Utilization (floorplan definition)     43.8%                   44.6%
Decap                                  none                    31,144 cells, 1,048 pF
Power, test=workload, tt               56.20 mW                56.81 mW
Static IR drop, worst rail             0.16% (2.9 mV)          0.16% (2.9 mV)
Wire length                            2,246,200 um            2,267,480 um
DRC markers (density rules too)        0 (density unchecked)   0
li1 cover over the die                 19.3%                   30.4%
Worst setup loss to grounded fill, ss  not measured            0.088 ns (recovery)
Worst hold change with fill, ff        not measured            +0.003 ns
=====================================  ======================  ======================

The area grows by the spares (5,343 um2) and the reset crossing buffers,
and by repair on a placement that the fixed spare groups disturb. Power
grows by 0.6 mW (1.1%). By the sign-off's power of each instance, the
spares take 0.23 mW (their flops' clock pins), the leaf buffers of the
clock trees 0.21 mW more than in 1.0, and the decap under 1 uW. Density by layer, the fill's
cost by check and the decap are given in the integration notes, sections
7 and 9.

4. Worst paths
==============

The worst path of each clock and check is in ``runs/worst_paths-1.1.txt``,
from ``make worst_paths`` in the release run on the sign-off's parasitics.
Each is given below with what limits it and what would be done if margin
were needed.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Path (func unless named)
     - Slack ns
     - Limit, and what would give margin
   * - ``core_clk`` setup, ss: ``u_trellis.stage[0]`` to
       ``u_trellis.penalty_beats[3][1]``
     - +0.252
     - The stage bit of the shared add-compare-select (block
       specification, section 7.1) fans out through four inverter levels
       to 20 loads, and the path then runs through seven full adders and
       two majority gates. A copy of the stage register for each group of
       loads would give margin.
   * - ``core_clk`` recovery, ss: ``core_rst_n`` to a trellis register
     - +1.157
     - The core reset tree spans the channel from the south pin. More
       repair margin on the tree would give more.
   * - ``core_clk`` crossing bound, ss: ``fabric_rst_n`` to
       ``u_fabric_reset_core.stages[0]``
     - +2.249
     - The 9.0 ns input delay in the 12.5 ns bound. The crossing buffer's
       branch takes the rest.
   * - ``fabric_clk`` crossing bound, ss: ``core_rst_n`` to
       ``u_core_reset_fabric.stages[0]``
     - +2.515
     - The 6.2 ns input delay in the 12.5 ns bound, on the crossing
       buffer's branch.
   * - ``core_clk`` bridge bound, ss: ``u_host_bridge.core_address[3]``
       to ``response_data[9]``
     - +4.129
     - The bridge request word into the core's response register within
       one core period.
   * - ``fabric_clk`` setup, ss: ``ahb_hsize[1]`` to
       ``u_ahb_slave.ahb_hresp``
     - +7.347
     - The 9.0 ns AHB input budget of a 20 ns period.
   * - ``core_clk`` output, ss: ``scan_out[0]``
     - +2.819
     - The 6.2 ns budget of the scan outputs in func mode.
   * - ``core_clk`` hold, ff: ``u_slot_input.g_beat[1].value[7]`` to
       ``symbol_slots[47]``
     - +0.131
     - Two registers of the slot input in a row, held at the repair's
       0.10 ns margin. A larger hold margin in the repair would lift it.
   * - ``fabric_clk`` hold, ff: ``ahb_hwdata[26]`` to
       ``u_host_bridge.core_write_data[26]``
     - +0.130
     - An input at a minimum delay of 0 into the bridge register, against
       the fabric tree's 0.46 ns. A hold margin above 0.13 ns would
       buffer it.
   * - ``core_clk`` removal, ff: ``u_sram_reset.stages[1]`` to
       ``u_host_bridge.acknowledge``
     - +0.178
     - The clock-edge copy of the core reset into the bridge's
       acknowledge register, on one short net.
   * - ``core_clk`` output hold, ff: ``dec_margin[0]``
     - +0.192
     - An output register beside its pin at a minimum output delay of 0.
   * - shift setup, ss: SRAM ``dout0[19]`` to a decision FIFO entry
     - +15.215
     - The 40 ns shift period, so no margin is needed.
   * - shift hold, ff: as the func ``core_clk`` hold
     - +0.131
     - As in func mode.

5. Project checks
=================

Each project check passed on the final netlist and DEF, and each refused
its bad input. Their summary lines are given below.

.. code-block:: text

   check_floorplan refused the four bad floorplans, as it must
   check_lef: PASS build/views/ppm_demapper.lef matches build/views/ppm_demapper.def
   check_lef: refused blocked_pins, as it must
   check_lef: refused moved_pin, as it must
   check_timing_model: refused ideal_clocks, as it must
   clock_insertion refused delayed, as it must
   clock_insertion refused low, as it must
   clock_insertion refused tight, as it must
   count refused the plan of 36,000, as it must
   count: PASS, 30528 cells, +0.1% off the planned 30506
   count_spares refused the netlist without spares, as it must
   decap: refused missing_def, as it must
   decap: refused no_decap, as it must
   decap: refused thinned_decap, as it must
   decap_check: PASS
   equivalence-final_test: refused the swapped gate, as it must
   fill_cost: refused no_layers, as it must
   power_sources refused both shifted layouts, as it must
   reset_known: PASS every output known for 800 core and 500 fabric cycles after reset
   reset_known: refused output_reset_run, as it must
   scan_shift: PASS 8 chains, 96 bits each after lengths of 135 to 740 flops
   scan_shift: refused cut_chain_shift, as it must
   scan_shift: refused cut_chain_trace, as it must
   spares: PASS, 549 spare cells, 1.80% of the planned 30506
   sram_margin: PASS
   sram_margin: refused typical_derate, as it must
   sram_reset_fanin: PASS 276 pins and 120 registers traced in build/flow/final.v
   sram_reset_fanin: refused async_reset, as it must
   stamp_ring: PASS, 12 runs with the ring checker
   stamp_ring: refused short_ring_run, as it must
   utilization: refused truncated, as it must

The equivalence proofs of ``make equivalence-final`` ended EQUIVALENT (exit
0) for the RTL against the placed netlist and for the placed netlist
against the routed one, both with the spares, and NOT-EQUIVALENT (exit 1)
for the routed netlist with one gate swapped. The fill's cost was measured
by ``make fill_cost`` in the same run (integration notes, section 9).

6. Runs before the release
==========================

Four whole sign-off runs of ``make signoff`` led to the release layout.
Each failed ``record``, which compared them with the figures of 1.0, and
the table below gives their other results. The first run added the spares
and decap to the 1.0 flow. Its worst setup figure was still the core
reset's bound into the fabric-side synchronizer, reached at the end of the
core reset tree after 3.9 ns in 14 buffers. A grounded fill took 0.15 ns of
that path in the flow's extraction, so the synchronizers were moved onto
the reset port buffer's net. The fabric reset then shared the delay cells
that hold repair places before the port buffer for the removal of the
fabric registers, and its crossing fell from 0.516 to 0.167 ns. A buffer
of its own on each port fixed both crossings, but setup repair took the
fabric one out again, which left the synchronizer on the port net, and
the sign-off's electrical check refused a port that meets logic with no
buffer. With the buffers kept (dont_touch), every check passed but
``record``.

============  ========  ==========  ==========  ===========  =========================
Run           Commit    Setup ns    Hold ns     Area um2     Result
============  ========  ==========  ==========  ===========  =========================
spares-1      8b1186c   +0.192      +0.127      496,320      31 passed, record failed
branch-1      13ae81b   +0.168      +0.126      490,920      31 passed, record failed
crossing-1    e193edb   +0.353      +0.127      491,230      electrical and record
                                                             failed
signoff-11    b2df290   +0.253      +0.130      490,890      31 passed, record failed
release-1.1   01fd00e   +0.253      +0.130      490,888      SIGNOFF PASS
============  ========  ==========  ==========  ===========  =========================

Setup moved by 0.1 ns between layouts that differ only in a few reset
buffers, because the trellis paths of section 4 are repaired to a margin
of 0 in the flow's extraction, which reads about 0.18 ns below the
sign-off's.

7. Not run or not met
=====================

No metal fill is added in the block, by design. Timing with the chip's own
fill, crosstalk and shift mode with fill were not run. The ``frozen`` and
``levels`` checks had nothing to judge (no ECO freeze, no hardened
sub-block), and ``lock`` had nothing to compare in the release clone, as
section 1 says. No metal-only change has been made with the spare cells.
