==================================================
Power recovery of release 1.3
==================================================

1. Result
=========

Release 1.3 draws 43.82 mW on the workload at tt in the ``signoff-13``
run, against 56.81 mW in release 1.2 and the goal of 48.0 mW. Most of the
saving is in the SRAM clock pins, the clock gates and level 0 of the core
clock tree. Setup at func ss is +0.170 ns and recovery +0.116 ns
(1.2: +0.253 ns and +1.157 ns), and hold +0.137 ns (1.2: +0.130 ns). Every output is as in release 1.2 in every
cycle after reset over the twelve bench runs (``compare_outputs``).

The power by class is given below, from ``make power_breakdown`` on the
sign-off's power of each instance. The SRAM budget is the fixed macro power
of the limits, which the instance table leaves out.

===================  ======  ===========  ===========
Class                Cells   Release 1.2  Release 1.3
===================  ======  ===========  ===========
SRAM budget          6       30.00        30.00
SRAM clock pins      6       9.29         1.21
Clock buffers        1,683   8.33         5.75
Clock gates          674     4.02         1.90
Registers            5,375   2.78         2.54
Logic                40,051  2.40         2.42
Total                        56.81        43.82
===================  ======  ===========  ===========

The clock buffers of 1.3 are, by level, 0.91 mW at level 0 (1.2: 4.94),
2.17 mW at level 1 (1.28), 0.49 mW at level 2 (0.48), 0.45 mW in the roots
(0.42), 0.58 mW in the local leaves of free registers (0.70) and 0.75 mW in
the 1,439 leaves behind the gates. The cell counts are those of 1.3.

2. Measurement
==============

``scripts/power_breakdown.py`` sorts the sign-off's power of each instance
(``power/instances.tsv``) into classes, clock levels and units by cell and
name, and checks its clock and register classes against the sign-off's
own groups (``power/clocks.log``). An unknown name, an unread line or a
missing section stops it, and ``power_breakdown_test`` feeds it a truncated
row and a list without its clock section. ``make power_cts`` and
``make power_route`` give the same tables from the layout tool's own power
at the clock tree (placement parasitics) and on the routed layout
(extracted), with the register outputs and gated clocks of the workload
run annotated from a dump of the RTL simulation, and ``make duty_report``
gives each gate's enable duty and each free bank's load rate.

On the same layouts the flow's clock classes came within 0.07 mW of the
sign-off's. Its logic figure is 1.3 to 1.6 mW high, since the activity of
unnamed logic is propagated by the layout tool and not simulated, so the
flow's totals run 1.6 to 1.7 mW above the sign-off's. With the link idle,
from the reset release to the first slot beat while the host loads the
table, release 1.2 drew 52.15 mW and release 1.3 draws 37.84 mW (flow
figures on the routed layouts, ``make power_idle``), a figure without a
target.

3. Steps
========

Each step below is a commit, built from its own RTL and scripts. The
figures are those of the flow at the clock tree, the flow on the routed
layout and the sign-off (``--only power,clocks,slack``), in mW.

===========================  ========  ========================  ======  ======  =========
Step                         Commit    Clock tree / route        Sign-   Setup   Port
                                                                 off     ns      spread ns
===========================  ========  ========================  ======  ======  =========
release 1.2                  8225153   58.03 / 58.57 (1.1 db)    56.81   +0.253  0.334
SRAM clock gates             f683756   50.17 / 50.53             48.85   +0.108  0.432
gates at level 0             e86b6ed   45.23 / 45.65             44.03   +0.100  0.432
register enables             99c95ff   44.80 / 45.29             43.65   +0.253  0.409
binner group gated, edge     2eed807   44.91 / 45.50             43.82   +0.116  0.338
strips, fabric roots
===========================  ========  ========================  ======  ======  =========

The SRAM clock gates took the macros' clock pins from 9.29 to 1.21 mW,
since on the workload a kernel macro is selected in 0.8% or 7.8% of the
cycles and a survivor macro in 28%. Standing the gates at level 0 took the
gates from 4.13 to 1.80 mW (1,422 copies to 637 gates) and level 0 from
4.98 to 0.94 mW, while the clkbuf_4 leaves behind the gates added 0.73 mW
and level 1, which now drives the gates, rose from 1.26 to 2.11 mW. The
register enables took the registers from 2.80 to 2.51 mW.

4. Attempts
===========

The tree was judged on the sign-off's clocks check, whose spread of the
port registers at ss may not exceed 0.5 ns (1.2: 0.334 ns). A gate's delay
grows with its load much faster than a clkbuf_16's, which set the region a
gate may drive. Each attempt below was built to the routed layout and run
through the sign-off's power, clocks and slack checks.

======  ==================================  =======  =======  ======  =======================
Run     Tree                                Power    Spread   Setup   Outcome
                                            mW       ns       ns
======  ==================================  =======  =======  ======  =======================
p1      gates drive up to 12 leaves in      42.75    0.729    +0.148  failed: gates of 10 to
        250 um, level 1 of 16                                          12 leaves took 0.7 ns
p2      4 leaves in 120 um, level 1 of 12   45.11    0.408    +0.069  passed, but levels 1
                                                                       and 2 and the roots
                                                                       doubled (+1.8 mW)
p3      5 leaves in 150 um, level 1 in      43.53    0.530    +0.139  failed: level-1 groups
        equal groups of 20 within 600 um                               cut by the span ran
                                                                       0.3 ns early
p4      4 leaves in 100 um, as p3           44.17    0.480    +0.107  passed by 20 ps only
p5      p4 with clkbuf_2 leaves for one     44.03    0.522    +0.055  failed: a small leaf
        or two registers                                               is no slower
p6      p5 with a timed level-0 sizing      43.69    0.503    +0.182  failed, and clock slew
        pass at the clock tree                                         199 ps at tt
p7      4 leaves in 100 um, level 1 in      44.03    0.432    +0.100  taken
        equal groups over the whole core
p8      p7 with 3 leaves in 100 um          44.36    0.434    +0.090  no better, more gates
======  ==================================  =======  =======  ======  =======================

In p6 the placement estimate at the clock tree did not foretell the routed
arrivals well enough, and the leaves that it shrank broke the clock slew
limit, so the pass was taken out again.

Three attempts on the layout of the register enables failed other checks
before the one that was taken:

- With the slot counts gated and the binner's valid and first flag free,
  the two free registers of the binner's matched group arrived 108 ps
  before the group mean at ss (``clock_insertion``, tolerance 100 ps). The
  valid and the first flag are now gated too.
- A correlator register moved 81 um during the timing-driven placement,
  into the strip between the west fence and the core edge, 104.9 um from
  the nearest spare group (``check_floorplan``, reach 100 um). Holding each
  register 20 um inside the reach when the spares are placed took 19 cover
  groups, 2.2% of the planned cells, and still failed, so the strips are
  now blocked while the cells are spread.
- The tile at the fabric clock pin held 1.11 pF of decap against its floor
  of 1.12 pF (``decap``), then 0.56 pF, as eight fabric roots and the AHB
  slave's registers filled it. The fabric roots now drive two loads each
  and strips along the north and south edges are kept free while the cells
  are spread. Repair then left four buffers on ``fabric_rst_n``, which now
  share one port buffer.

5. Not done
===========

The registers of one or two bits with a low load rate were left free,
since a gate's latch, clocked in every cycle, costs 3.1 to 3.6 uW against
3.8 uW for a free flop at 80 MHz. Three banks of three to five bits with a
low load rate were not gated either (``u_control_registers.sticky``,
``u_kernel_fetch.read_ready``, ``u_slot_input.dropped``), a saving of
about 25 uW left open. ``ahb_hrdata`` (32 bits, load rate 0.013
on ``fabric_clk``) was left free too: the bench samples it only in data
phases, so a mutant of its enable would survive the mutant check, which
counts an output in every cycle. No unit's operands were held where a result
goes unused; the logic draws 2.3 mW. No cell was downsized for power.
