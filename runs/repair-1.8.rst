===================================================
Release 1.8: reset and four-state repairs, layouts
===================================================

1. Repairs
==========

Two faults of the RTL were repaired (block specification, section 18).

With ``TRELLIS_STATES`` = 4 the traceback's path walk took state ``s`` from
bits ``8s+7:8s`` of ``{read_high, read_low}``, so states 2 and 3 came from
bytes 2 and 3 of ``u_states_low``, which hold 0. Every path through them
read offset 0, predecessor 0 and margin 0, and about 60% of the decisions
of a random stream were wrong. The walk now takes the second half of the
states from ``read_high`` (commit ``28b95b0``). ``four_state`` builds the
block with four states and runs the reference model of four states beside
it. The lines below are from its runs at seed 1.

.. code-block:: text

   traceback of cb4a7e0:
   four_state: FAIL, seed 1, first decision 0/1/0 against 16/0/7, 457 of 770
     decisions wrong, 0 in the wrong cycle, 0 missing, 0 extra, 1 other failures
   traceback of 28b95b0:
   four_state: PASS, seed 1, 770 decisions checked in their cycles, 20 of the
     fixed stream (first 16/0/7) and 750 of 750 random symbols, states 251/153/170/196

The kernel fetch chose between a fetch and a host table access, and took
the fetch address, from ``regime_valid``, ``regime`` and ``start``, which
``core_rst_n`` cleared at once, while the port registers left reset at a
core edge two edges later. A core reset asserted late in a cycle in which a
fetch held off a host table write could let the port registers sample a
changing cone and write a word at the regime's row. The three registers now
take ``sram_rst_n`` (commit ``8da0051``), in the east-west fetch and the x8
fetch alike. ``sram_reset_fanin`` was extended one level back, to the D
inputs and clock-gate enables of the registers that drive SRAM pins. On
the placed netlists of commit ``cb4a7e0`` it fails with 11 faults, each
named with the kernel register it feeds:

.. code-block:: text

   FAIL u_control_registers.start$_DFF_PN0_/RESET_B is driven by port core_rst_n,
     not by u_sram_reset, and feeds u_kernel_fetch.address[0]$_DFF_PP0_/D and 91 more
   FAIL u_flux_estimator.regime[0]$_DFFE_PN0P_/RESET_B is driven by port core_rst_n, ...
   FAIL u_flux_estimator.regime_valid$_DFF_PN0_/RESET_B is driven by port core_rst_n,
     not by u_sram_reset, and feeds u_kernel_fetch.address[0]$_DFF_PP0_/D and 14 more
   sram_reset_fanin: FAIL 11 faults in the SRAM fan-in of .../3_place.v, two levels deep

On the routed netlists of every configuration of this release it passes,
with 189 registers one level back (199 on the x8 derivative), 19 to 29 of
them cleared by ``u_sram_reset``, 43 without a reset (the bridge's launch
registers) and 127 stream registers of the survivor port, the exception
that section 5.2 of the block specification states. The check's test
rewires ``u_flux_estimator.regime_valid`` to the raw core reset and must
see the new level refuse it.

The repair changes no output outside the two cycles in which the two
resets differ. ``compare_outputs`` found every output equal to release
1.3's in every cycle of its 24 runs (2,984,946 cycles), and for the x8
derivative to release 1.4's (1,910,736 core cycles and 49,865 fabric
transfers, one run judged by its second pass), and ``first_credit``,
``reset_known``, ``trellis_compare``, ``flux_compare`` and
``fetch_compare`` passed.

2. Layouts
==========

Every configuration was laid out again from the new netlists (32,095 cells,
and 32,002 for the x8 derivative) with its floorplan, pins, macros and
grid. The first layouts, ``pre-18`` at commit ``8da0051``, met setup and
hold everywhere, but each missed the slew limit of 0.5 ns at ss on a net of
a tree that no later stage repairs, as given below.

===================  ==============================================================
Configuration        Slew over 0.5 ns in ``pre-18``
===================  ==============================================================
East-west            28 pins: level-1 reset buffers' inputs on one level-2 net of
                     seven sinks over 794 um (0.540 ns), and the loads of a
                     level-1 clock net of 20 loads over 672 um, on which the
                     balance had chosen a ``buf_12`` (0.508 ns)
North-south          1 pin: a level-2 reset buffer at the end of a trunk of
                     1,071 um (0.522 ns)
x8                   none
Grade                2 pins at ss -40 °C: a level-2 reset buffer at the end of a
                     trunk of 1,090 um (0.5075 ns) and its root (0.502 ns)
===================  ==============================================================

The flow took the changes below in commit ``e6bc7c3``, and the first
layouts with them passed the slew limit, except on the grade.

- A reset trunk longer than 600 um gets a ``buf_16`` repeater half way
  (5 trunks on the east-west block, 6 on the north-south derivative, 7 on
  the x8 derivative and 8 on the grade).
- The level-1 balance takes no pair of delay cell and master that leaves
  its net over 0.45 ns at ss, unless every pair does.
- The east-west reset tree takes six level-1 buffers on a level-2 net, and
  its logic buffer at the pin, as the derivatives do.
- The decap stage moves movable logic cells out of a tile whose gaps cannot
  take its floor of decap, with a quarter to spare, and routes their nets
  again.

The project checks of these layouts then found the faults below, each
mended in the configuration's own settings or in the flow, and each
configuration was laid out again.

===================  ==================================================  ============================================
Configuration        Fault                                               Change
===================  ==================================================  ============================================
North-south          ``clock_insertion``: the decoder's two ungated      the leaf on ``clkdlybuf4s15_1`` in the
                     registers 102 ps ahead of their group at ss, and    routed repair, as in the x8 derivative
                     the groups 101.7 ps apart, against 100 ps
Grade                ``clock_insertion``: the same registers on their    the leaf back on ``clkbuf_4``
                     delay leaf 117 ps behind their group at ss -40 °C
Grade                sign-off slew: a level-1 reset buffer with twelve   reset level 1 of ten sinks
                     level-0 inputs over 340 um, 0.508 ns at ss -40 °C
x8                   ``decap``: tile 3,4, nine rows above lane 0, held   the decap stage's room for the floor: four
                     0.80 pF of its floor of 0.88 pF, every gap of       cells moved 17 to 31 um (two cells 21 um
                     three sites taken                                   on the final layout)
x8                   ``check_floorplan``: a traceback register 304 um    the strips stay blocked until the cells
                     from the nearest spare group, legalized out of the  are legal (``strips_at_legalization``)
                     decision link's fence into the strip east of it
x8                   ``clock_insertion``: the decoder's ungated          the leaf back on ``clkbuf_4``
                     registers on their delay leaf 42.7 ps behind their
                     group at ff, against 40 ps
===================  ==================================================  ============================================

The east-west block's layout did not change after ``e6bc7c3``: its routed
DEF built again with the later scripts is the same byte for byte
(``5e52a7356bb4``).

3. Trial sign-off
=================

``trial-18`` is ``make signoff-config`` of each configuration on its final
layout, with the models, pin and spare tables and IR feed points copied
over. Each sign-off failed ``record`` alone, since the figures of release
1.8 were not yet recorded, and every project check passed. The figures are
given in the following table. The latest core sink and the groups come
from ``clock_insertion``, the level-1 outputs from
``scripts/tree_levels.tcl`` on the sign-off's parasitics at ss, and the
rest from the sign-off's figures and ``make worst_paths``. The x8
derivative's half-cycle read of word 1 keeps +1.926 ns on lane 1 at ss on
the flow's extraction (``make sram_paths``).

========================  =========================  =========================  =========================  =========================
Figure                    East-west                  North-south                x8                         Grade
========================  =========================  =========================  =========================  =========================
Verdict                   SIGNOFF FAIL, 31 passed,   SIGNOFF FAIL, 31 passed,   SIGNOFF FAIL, 31 passed,   SIGNOFF FAIL, 31 passed,
                          failed: record             failed: record             failed: record             failed: record
Setup, func, ss           +0.158 ns                  +0.172 ns                  +0.108 ns                  +0.110 ns (ss -40 °C),
                                                                                                           +0.869 ns (ss 100 °C)
Core recovery, ss         +0.867 ns                  +0.687 ns                  +0.689 ns                  +2.659 ns (ss -40 °C)
Hold                      +0.141 ns                  +0.138 ns                  +0.116 ns                  +0.140 ns
Workload power, tt        47.17 mW                   48.27 mW                   49.54 mW                   43.68 mW
Latest core sink          3.40 ns                    3.34 ns                    3.39 ns                    2.88 ns
Groups apart, ss          38.8 ps                    79.4 ps                    54.3 ps                    54.7 ps (ss -40 °C)
Level-1 outputs, ss       98 ps                      128 ps                     82 ps                      no balance
Cell area                 483,337 um2                490,429 um2                494,349 um2                509,118 um2
Mutants, all and control  26 of 30, 17 of 20         26 of 30, 17 of 20         27 of 30, 18 of 20         26 of 30, 17 of 20
Routed DEF, SHA-256       ``5e52a7356bb4``           ``e1817805fb59``           ``dce76e8d75c6``           ``b1cc5259b332``
========================  =========================  =========================  =========================  =========================

4. Not checked
==============

``four_state`` runs the RTL alone: no netlist of four states is
synthesized or laid out, and the sign-off's bench builds eight states. The
survivor port is outside the rule of section 5.2, so a core reset between
edges can still write one survivor word of the abandoned stream at another
ring address; no check follows the traceback's read request through the
trigger logic for a glitch while the demapper is flushed. The reset rule
is checked one level back from the pin registers and not further, and the
clocks of the registers one level back are not checked.
