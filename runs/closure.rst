==================================================
Closure layout: SRAM margins, port clocks and pins
==================================================

1. Result
=========

The layout of the first sign-off was rebuilt with the fixes of the layout
review (design review record, section 3): SRAM derates from the kit's corner
ratios, the binner and decoder port registers on matched clock branches,
ordered channel pins with fenced port units, IR feed points written from the
layout, the stream start fix in the RTL, and the frozen outline kept whatever
the netlist area. The whole sign-off run on it (``closure``) passed every
check but ``record``, whose figures had moved and are recorded by the
release run. Its slack by mode and corner is given below, with extracted
parasitics and 5% OCV, as written by ``scripts/slack_table.py``.

=======  ==============  ==========  ==========
Mode     Corner          Setup ns    Hold ns
=======  ==============  ==========  ==========
func     ss_100C_1v60        +0.195      +0.434
func     tt_025C_1v80        +1.777      +0.250
func     ff_n40C_1v95        +2.328      +0.130
shift    ss_100C_1v60        +3.417      +0.596
shift    tt_025C_1v80        +7.966      +0.260
shift    ff_n40C_1v95        +9.683      +0.137
=======  ==============  ==========  ==========

The worst path of each SRAM class at ss is in ``sram_paths_ss.txt``, the
measured corner ratios in ``sram_margin.txt``, and the slot and decoder pin
nets before and after in ``pin_nets.txt``.

2. Runs that led to it
======================

Each trial layout was judged with the sign-off's slack, clocks and electrical
checks before the whole run. The failures and their fixes are listed below.

=====  ======================================================  ==========================================
Trial  Failing item or finding                                 Fix in the next layout
=====  ======================================================  ==========================================
1      none with the SRAM derates alone (setup +0.153 ns)      --
2      ``clocks``: port skew 0.504 ns at func ss, free         every leaf behind a clock gate
       traceback registers 0.52 ns before the mean
3      the outline grew 0.46 um with the changed RTL           the frozen core in sites and rows
4      the decision link's registers 1,600 um west of their    port units fenced at the channel ends
       pins
5      four slot input nets open after the ECO rounds          fences taken off after placement; every
                                                               net whose pins changed is rerouted
6      the routed netlist's proof undecided, open clock        free leaves on ``clkbuf_4``
       gates without partner
7      ``electrical``: two pins at 0.518 ns slew at ss         slew repaired 10% inside the limit
8      none (``closure``)                                      --
=====  ======================================================  ==========================================

With the leaves on ``clkbuf_4`` and the units fenced, the sign-off's
port-register skew check passes. The clock insertion at the latest sink is 2.73 ns (func) and
2.78 ns (shift) at ss, and the binner and decoder groups lie 51.8 ps apart.

3. Not run or not met
=====================

The sign-off's DRC run did not check density, and no metal fill was added.
The ``record`` check failed on the moved figures only (cell area, wire
length and excepted endpoints), which the release run records.
