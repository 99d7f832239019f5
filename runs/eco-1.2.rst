==================================================
ECO of release 1.2: STATUS.ERASURE_SENT
==================================================

1. Result
=========

``STATUS.ERASURE_SENT`` was wired onto 17 spare gates and one spare flop
of the rebuilt routed database of release 1.1 by the ECO stages of
``eco/`` (block specification, section 11). No cell was added, removed,
moved or resized, and the new wiring lies on met1 to met3 with their
contacts and vias. The whole ECO, from the routed database of 1.1 to the
checked ECO database, takes about 9 s. The figures of the sign-off's frozen
check on the ECO layout are given in the following table.

===================  ======  ======
Figure               Value   Goal
===================  ======  ======
``cells_added``      0       0
``cells_removed``    0       0
``cells_moved``      0       0
``cells_resized``    0       0
``nets_rerouted``    36      36
===================  ======  ======

The frozen check held ports, pins, pin order, outline, placement, base
layers and the clock tree, and the layers via3, met4, via4 and met5, all
unchanged. The new wiring by layer, from the DEF of the ECO against that of
1.1, is given below. Each new contact onto a cell pin brings an li1 pad,
which is why li1 is not among the held layers.

=======  ==========================  ==============================
Layer    Segments or vias added      Segments or vias removed
=======  ==========================  ==============================
met1     117                         108 (tie nets, two nets rerouted)
met2     260                         4
met3     152                         0
mcon     62                          44
via      141                         6
via2     250                         0
met4,    0                           0
met5
=======  ==========================  ==============================

2. Gate map
===========

The gate map is written by ``eco/connect.tcl`` to
``build/eco/flow/eco_1_connect.gate_map.tsv`` and given in the block
specification, section 11.4. The nets that the ECO touches are listed
below.

==========================  ====================================================
Kind                        Nets
==========================  ====================================================
new (18)                    ``erasure_sent_event_n_0`` to ``_5``, ``event``,
                            ``keep``, ``clear``, ``held``, ``next_n``, ``next``,
                            ``state``, ``state_copy``, ``selected_n``,
                            ``selected``, ``read_n``, ``read_term``
routed anew (11)            ``spare_29_low`` to ``spare_34_low``,
                            ``spare_41_low``, ``spare_41_high``,
                            ``spare_42_low``, ``_24716_`` (read term into the
                            read data ``o21ai``),
                            ``u_control_registers.g_counter[2].value[15]``
                            (scan link)
tapped with a branch (7)    ``net80912`` (``dec_valid``), ``net77799``
                            (``dec_erasure``), ``_24680_`` (STATUS select and
                            window), ``net61284`` (register write),
                            ``net59226`` (write data 12), ``net63365`` (sticky
                            reset), ``net58420`` (scan enable)
==========================  ====================================================

3. Attempts that failed
=======================

Each attempt below was routed and checked, and the next one fixes what the
checks found.

1. The first map formed the event in group 47 from the Q pins of the
   decision registers and repeated it in groups 45, 44 and 43. The router
   found no way into the output pin of ``spare_45_buf`` under the held
   wiring (``DRT-0073``), so the inverter pair of that group took its
   place.

2. Every net that gained a pin was first routed anew as a whole. Write data
   12 (``net59226``) and the first scan link taken (``net86987``) had met4
   in release 1.1, which the new routes on met1 to met3 dropped. Nets that
   only gain pins now keep their wiring and get a branch to the new pins,
   and scan links with wire above met3 are passed over.

3. The router's antenna cure in the scratch database added a diode on the
   branch of the STATUS write strobe, whose branch held only one gate there
   (``GRT-0015``). The diode did not come into the ECO database, and its
   contact stood alone on li1 (Min Area on li1 in ``check_drc``). The cure
   is now left out, and the final stage checks the antenna ratios of the
   whole nets, where none fails.

4. The second map ORed the read term into the output of the read data
   ``o21ai_0`` and tapped the STATUS write strobe (``_25003_``), the STATUS
   select (``_24582_``) and the register-path-off term (``_23947_``). The
   sign-off's electrical check failed at ss: 1.35 ns of slew on the write
   strobe (a 200 um branch to group 42), 1.06 ns on the ``o21ai_0``
   output, 0.78 ns on the flop's Q, 0.76 ns on ``dec_erasure``'s Q, 0.64
   and 0.56 ns on the select and the off term, against the 0.5 ns limit.

5. The third map gated B1 of the read data ``o21ai``, tapped the decision
   bits at their strong copies, and took the three decode nets with the
   gates of group 41 nearest to them. The branches were still 75 to 110 um
   long, and the size-1 drivers reached 0.65, 0.63 and 0.55 ns. The first
   event hop, from the NAND of group 34 to group 32, reached 0.52 ns.

6. The map that stands taps only the and of the select with the window
   (35 um of branch), takes the write strobe from its ``buf_6`` copy, and
   holds the A2 input of the read data ``o21ai`` low with the read term, so
   that the pending term on A1 keeps table and survivor reads out. The
   event is repeated in every group from 34 to 29. Every electrical item
   passes.

7. The ``[frozen]`` table first listed the layers that change (mcon, met1,
   via, met2, via2, met3), and the check failed each of them, since it
   holds the listed layers unchanged. With li1 listed, it failed on the
   pads of the new contacts. The table now lists via3, met4, via4 and met5.

8. A direct proof of the ECO netlist against the patched RTL's own
   synthesis ended undecided after 408 s, with 1,288 registers, the clock
   gate copies among them, without a partner. The ECO is now also made on
   the placed database, and the proof runs through it
   (``tools/README.rst``, section 6).

4. Event segments
=================

The routed length of each segment of the event, from the DEF of the ECO,
is given below. Each lies under 250 um, and the sign-off's electrical and
antenna checks pass on every one.

==========================  ==================================  ============
Net                         From, to                            Wire (um)
==========================  ==================================  ============
``erasure_sent_event_n_0``  group 34 NAND to group 33 buffer    104.7
``erasure_sent_event_n_1``  group 33 to group 32                148.9
``erasure_sent_event_n_2``  group 32 to group 31                180.7
``erasure_sent_event_n_3``  group 31 to group 30                187.3
``erasure_sent_event_n_4``  group 30 to group 29                199.1
``erasure_sent_event_n_5``  group 29 to group 42 inverter       207.6
``erasure_sent_event``      group 42 inverter to group 41 NOR   190.1
==========================  ==================================  ============

5. Checks
=========

The ECO stages refuse to write a database with any routing or antenna
fault. ``check_drc`` found no violation and ``check_antennas`` no net over
its ratio. The scratch routing counts as violations the overlaps of each
branch with the held wire that it ends on, which are one net in the ECO
database, and its count is not taken as a result.
