=================================================
HESSITE-PPMD slot demapper: design review record
=================================================

1. Findings on the architecture plan
====================================

The plan was reviewed against the requirements before design work. Each
finding below is listed with its failing case, its severity, the fix now in
the block specification (or the reason for none), and the test or run that
covers it. A run is named by its bench plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With no blocking every state takes the same predecessor, so a margin
       measured into a state describes the previous symbol's group choice.
     - serious
     - The byte written at symbol n carries the margin of symbol n-1, the
       traceback takes a symbol's margin from the byte read one step earlier,
       and the newest symbol's margin is held for a flush (2.5, 2.6).
     - ``test=margins``
   * - R2
     - With 3 idle cycles after each symbol the first symbol of a block waits
       376 cycles for 47 later symbols, about 448 cycles in all.
     - serious
     - Age trigger at 270 cycles (2.6); worst case 394 cycles (3.2).
     - ``test=gaps``, ``test=ages``
   * - R3
     - Blocking by the group's last position penalized pulse 0 after a pulse
       in slot 28 at dead time 10, which the dead time does not reach.
     - serious
     - Blocking from each survivor's own last pulse, with group values for
       the first k = 0 to G positions penalized (2.5).
     - ``test=blocking``, ``test=paths``
   * - R4
     - Guard slots 32, 33, 38 and 39 receive kernel spill, so the background
       estimate was 5.9 times too high at 5 photons a pulse and 0.002 a slot.
     - serious
     - Background from guard slots 34 to 37 only, scaled by 8 (2.2).
     - ``test=background``
   * - R5
     - Markers every 3 beats gave a symbol every 3 cycles; a stuck marker
       made a fetch every cycle and starved the host.
     - serious
     - Short symbols are dropped with their beats before the flux estimator,
       the fetch and the trellis, and counted (2.1).
     - ``test=framing``
   * - R6
     - A traceback stalled on the output finds its ring entries rewritten
       1,040 cycles later and sends wrong decisions as valid.
     - serious
     - The traceback never waits; a block without FIFO room is dropped whole
       and counted (2.6).
     - ``test=credits``
   * - R7
     - With the reset release synchronized inside the block, a transfer or a
       marker in the first cycle after a reset was lost.
     - serious
     - Resets are released synchronously by the chip and used directly,
       with recovery and removal timed (5.2).
     - ``test=resets``; recovery and removal in sign-off timing
   * - R8
     - An asynchronous reset just before a table write's clock edge changed
       macro address pins inside the setup window.
     - serious
     - SRAM pin logic takes a reset asserted at a clock edge (5.2).
     - ``test=resets`` (reset during a table load); the SRAM reset fan-in
       check (``make sram_reset_fanin``), on the placed netlist so far
   * - R9
     - Port-0 control pins on the west face of the west column stood 0.66 um
       from the core edge and could not be routed.
     - serious
     - West column mirrored, outer columns 30 um from the core edge.
     - floorplan check script in CI
   * - R10
     - With every AHB input registered, a NONSEQ read after an IDLE saw stale
       ``ahb_hreadyout`` and ``ahb_hresp``.
     - serious
     - ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` reach the
       response registers through a few gates (interface 5.1).
     - ``test=ahb``
   * - R11
     - The insertion cap was budgeted from a central clock pin and counted
       registers only, not the six macro clock pins.
     - serious
     - Tree budgeted from the south pin in G2; a project script measures
       insertion delay to every register and macro pin.
     - clock insertion check (``make clock_insertion``) on the routed
       design at ss, tt and ff in both modes: 2.84 ns worst
   * - R12
     - The locked cell limit of 72,000 lets 108,000 synthesized cells pass.
     - serious
     - None to the limit, which is a ceiling; the project's count script
       holds each synthesis within 10% of the planned 30,506 (section 9.5).
     - cell count script at every synthesis
   * - R13
     - The newest symbol of a burst had no margin under the fix of R1.
     - minor
     - Newest-symbol margin register (2.5).
     - ``test=margins``
   * - R14
     - A survivor memory-test access right after a disable could overwrite
       survivors that the flush still needs.
     - minor
     - The survivor window opens only when ``STATUS.FLUSHED`` is set;
       earlier accesses get ERROR (interface 3).
     - ``test=ahb``
   * - R15
     - Stage budget, utilization definition and kernel column wording were
       wrong in the plan.
     - minor
     - Budget taken as 10 ns at ss with sdfrtp; utilization excludes macros
       and is measured by a project script.
     - synthesis timing report; floorplan check script

2. Findings of the second review
================================

A second reading of the plan and the requirements found the cases below. They
are settled in the block specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fabric reset just before the core captures a host write clears
       fabric-side address bits, so the core writes partly cleared data to
       another row; a core reset can clear read data that the fabric still
       takes with OKAY.
     - serious
     - Bridge address, direction, write-data and read-data registers have no
       reset and load only when a transfer or response starts (5.2,
       interface 5.3).
     - ``test=resets`` (reset in each cycle of a bridge transfer)
   * - S2
     - After a 25-cycle gap the age trigger decided all 47 stored symbols,
       32 of them with fewer than 32 later symbols, and sent a wrong slot.
     - serious
     - The age trigger decides only the oldest 16 undecided symbols, or
       fewer if fewer are stored; only a flush decides everything (2.6).
     - ``test=gaps``
   * - S3
     - After a dropped short symbol the blocking rule took the next symbol
       as adjacent to the last complete one and penalized its true slot;
       slots -2 and -1 were undefined.
     - serious
     - The blocking rule adds 8 slots for each beat dropped since the last
       complete symbol, saturating at 7 beats; slots -2 and -1 are the last
       two slots received, dropped beats included (2.1, 2.5).
     - ``test=blocking``

3. Findings of the layout review
================================

The constraints, floorplan scripts, run records and layout picture of the
first signed-off layout (commit ``b1e5710``) were read as a chip integrator
reads a hand-off. The findings below are fixed in the constraints, the
layout scripts or the RTL, and the run named last in each row shows the
fix. ``closure`` is the run recorded in ``runs/closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The typical-only SRAM view was derated by the 10% minimum, while the
       kit's cells are 1.9 to 2.2 times slower at ss and 0.53 to 0.80 times
       as fast at ff, so SRAM paths were timed about 0.5 ns too kindly at ss
       and SRAM output hold too kindly at ff.
     - serious
     - A script measures the widest ratios of twelve kit cells at the SRAM
       pins' slews and loads (2.153 and 0.532). The constraints derate the
       SRAM delays late by 2.16 and early by 0.53, and the run-time view
       scales the check arcs by 2.153 with negative holds at 0 (9.2, 9.3).
     - ``sram_margin`` check (fails on the old 10% derate); worst SRAM
       paths at ss in ``runs/sram_paths_ss.txt``; ``closure``
   * - L2
     - The binner and decoder port registers were on the common levels of
       the core tree and lay up to 158 ps apart at ss, so the chip would
       have had to balance two figures.
     - serious
     - Both groups are found from the ports and put on leaves of their own
       under matched branches from one split buffer. The check fails beyond
       100, 60 and 40 ps at ss, tt and ff (7.3).
     - ``clock_insertion`` (three bad inputs); groups 51.8, 8.0 and 2.0 ps
       apart at ss, tt and ff; ``closure``
   * - L3
     - The slot and decoder pins seemed spread along the whole west and
       east edges. The picture's triangles along those edges are the met5
       supply pins; the signal pins already lay between the macro rows, in
       fields of 186 and 333 um, but in no order.
     - serious
     - The pins stand in bit order, 2.72 um apart, in one run centred on
       the channel (fields of 90 and 27 um), and check_floorplan fails a
       pin outside the channel or out of order. The port units are fenced
       at the channel ends during placement, since the placer otherwise put
       the decision link 1,600 um from its pins. The longest pin to register
       distance is 230 um for the decoder (284 um before) and 131 um for the
       slot inputs (59 um before).
     - ``check_floorplan_test`` (a pin moved beside a macro); ``closure``
   * - L4
     - The IR-drop feed points were typed for an older outline, 49 um
       inside the east edge and missing the straps above 1,207.68 um.
     - serious
     - A script writes a feed point at each end of every met5 supply strap
       from the routed DEF and fails a point on no supply pin; sign-off
       compares the committed list with the rebuilt one.
     - ``power_sources_test`` (shifted pins and die); IR drop 0.160%
       with 180 feeds; ``closure``
   * - L5
     - A kernel row or regime of the old stream could reach the correlator
       after a start and be paired with the first new symbol, and CTRL
       dead time and average shift reached symbols in flight at any write.
     - serious
     - A start clears the flux estimator's and fetch's valid flags, the
       correlator takes no row in the start cycle, no old survivor word is
       written, and dead time and shift reach the pipeline only at a start
       (interface 6).
     - enable and disable sweep over every offset in ``test=framing``
   * - L6
     - The 64-entry timestamp ring rested on a written argument.
     - moderate
     - A checker bound into the traceback fails where an arrival rewrites
       the stamp of a symbol whose age can still be read.
     - ``stamp_ring`` over all twelve runs; a 48-entry ring makes it fire
       and fails ``test=ages``
   * - L7
     - The proof of the routed netlist against the RTL stayed undecided at
       1,800 s, because the clock gate copies have no partner in the RTL.
     - serious
     - The RTL is proved against the placed netlist, and the placed netlist
       against the routed one. Leaves of clock gates held open by a tie cell
       left that proof undecided too, so free registers take a
       ``clkbuf_4`` leaf.
     - ``equivalence-final`` and ``equivalence-final_test`` (a swapped gate)
   * - L8
     - Eight mutants survived the first full pass, 26 of 30 and 16 of 20
       in control logic caught.
     - moderate
     - Tests for the SRAM reset stage, the drop counter's saturation and
       the level flag. The five left are equivalent, with the reasons in
       the README.
     - ``mutants``: 28 of 30, 17 of 20 in control logic
   * - L9
     - The planned 36,000 cells was an estimate, 15% over the synthesis at
       8 states.
     - moderate
     - The planned size is 30,506 cells, and the count script fails a
       synthesis more than 10% off it (9.5).
     - ``count`` and ``count_test``

4. Findings on the release 1.1 plan
===================================

The plan for release 1.1 (decap, spare cells and the density check on the
frozen RTL and outline) was read against the requirements before the layout
work. The findings below are fixed in the plan, and the run named last in
each row shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Decap cells are 3 to 12 sites wide, and the repair round after
       routing removed only filler, so decap placed before it left its hold
       buffers (3 to 8 sites) no free site.
     - serious
     - Decap is placed with the filler after the last repair round, and
       every round removes decap with the filler first (9.7).
     - ``release-1.1``: hold at ff against 1.0, and the repair rounds
       placing their cells
   * - N2
     - A decap target taken from the whole 56.2 mW (390 pC a cycle, 39 mW
       of it the SRAMs' budget) needed 4.3 nF at 5% droop, and the free
       area holds about 2 nF.
     - serious
     - The target follows from the standard cells' 16.9 mW (117.5 pC),
       less the capacitance of the held nets (9.7).
     - ``decap`` and ``decap_test``
   * - N3
     - The stock flow fills metal before its repair round, whose rerouted
       nets then meet the fill, and its layer map streams no fill layers. A
       later metal-only change meets the same fill.
     - serious
     - No metal fill ships in the block. The fill's cost in timing is
       measured on a copy that is never written back.
     - ``fill_cost``; integration notes, section 9
   * - N4
     - The kit's density deck codes only ceilings, so it passes a block
       without fill, and the stock fill rules keep 70 um from the outline.
       Decap, mostly li1, moves the li1 cover.
     - serious
     - Fill stays with the chip. The sign-off runs the density rules on the
       block with its decap, and the integration notes give the density by
       layer.
     - the sign-off's ``drc`` with density in ``release-1.1``
   * - N5
     - Every spare flop was on ``core_clk``, so a metal-only fix in the AHB
       slave would have had to move a clock pin between trees. The claim
       that the equivalence carried over was wrong, since spares add cells.
     - moderate
     - At least two spare flops stand on ``fabric_clk`` leaves beside the
       AHB slave (7.4), and the equivalence proofs run again.
     - ``check_floorplan``; the spare table of the integration notes;
       ``equivalence-final`` in ``release-1.1``

5. Findings of the hand-off reading of release 1.0
==================================================

Release 1.0 (commit ``a072994``) was read as a hard block handed to a chip
team. The findings below are fixed on the frozen RTL and outline in release
1.1, and ``release-1.1`` is the release run recorded in
``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The free sites held filler only, so nothing in the block bounded the
       droop at a core edge, where the standard cells draw about 118 pC a
       cycle, most of it in the clock tree.
     - serious
     - 953 pF of decap derived from the charge per cycle, a droop of 5% and
       the held nets' own capacitance, placed with 10% margin after the
       last repair round, densest by switching, with a floor in every
       100 um tile and the li1 cover of a tile under 55% (9.7).
     - ``decap`` and ``decap_test`` (nine cells in ten removed, no decap,
       no DEF); ``release-1.1``
   * - P2
     - The block had no spare cells, so any logic fix after the base
       layers were frozen needed every mask again.
     - serious
     - 61 spare groups (549 cells, 1.8%) on a 140 um grid after global
       placement, every register within 100 um of a group, flops on both
       clocks and off the chains (7.4).
     - ``check_floorplan`` (a group moved away), ``count_spares`` (a
       netlist without spares), the spare table of the integration notes;
       ``equivalence-final``
   * - P3
     - The sign-off's DRC did not check density, and the integration notes
       left metal fill to the chip without a figure.
     - moderate
     - The sign-off runs the kit's density rules on the block with its
       decap. The integration notes give the density by layer and the slack
       that the flow's density fill takes on a scratch copy.
     - the sign-off's ``drc``; ``fill_cost`` and ``fill_cost_test`` (rules
       with no layer)
   * - P4
     - The records held the worst path of each SRAM class but not the
       design's, and the equivalence targets were named after the tool.
     - moderate
     - ``make worst_paths`` reports the worst path of each clock and check
       in both modes on the sign-off's parasitics, and the release record
       gives each with a note. The targets are ``equivalence-flow`` and
       ``equivalence-final``.
     - ``runs/worst_paths-1.1.txt``; ``release-1.1``
   * - P5
     - The core reset reached the fabric-side reset synchronizer at the end
       of the core reset tree (3.9 ns in 14 buffers), so its crossing bound
       kept 0.195 ns at ss, the block's worst figure, and a grounded metal
       fill would have taken most of it.
     - moderate
     - Both reset crossings are driven from a buffer of their own on the
       reset port (5.2). On the port buffer's net, a first attempt, the
       fabric reset shared the removal repair's delay cells and fell to
       0.167 ns.
     - ``worst_paths``: crossings 2.4 ns and more at ss; ``release-1.1``

6. Findings on the release 1.2 plan
===================================

The plan for release 1.2 (``STATUS.ERASURE_SENT`` as a metal-only change on
the spare cells of release 1.1) was read against the requirements before
the ECO was written. The findings below are fixed in the plan, and the
test or run named last in each row covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``dec_erasure`` holds its value between decisions, so an event taken
       from it alone sets the bit on an idle link; and one gate cannot
       carry the event some 900 um across the channel within the slew
       limit and the antenna ratio, with no diode to add.
     - serious
     - The event is ``dec_valid`` and ``dec_erasure``, formed beside the
       decision link and repeated in every group along the channel, no
       more than 250 um apart (11.5).
     - bench run ``resets``: erasure decisions, an idle link and then a
       clear that takes; the ECO sign-off's ``electrical`` and
       ``antenna``; ``release-1.2``
   * - M2
     - A read term ORed into read data bit 12 under the STATUS select
       alone sets the bit in a table or survivor read whose low address
       bits equal those of STATUS (0x1004, say), a case that the proof
       compares from every start state.
     - serious
     - The term enters only with the register window and the STATUS
       offset selected and no table or survivor read pending, through the
       A2 input of the last gate of read data bit 12, whose A1 is the
       pending term (11.3).
     - ``equivalence-eco`` and ``equivalence-eco_test`` (one spare
       connection swapped); the sign-off's ``equiv`` and ``rtl``
   * - M3
     - One set of committed views cannot equal both the rebuilt 1.1 layout
       and the ECO layout, so one configuration would fail ``rebuilt``.
     - moderate
     - Release 1.1 keeps its views in ``lib/``, ``doc/pins.rst`` and
       ``doc/spares.rst``, and release 1.2 has its own in ``eco/views``,
       each named by the ``[[rebuilt]]`` entries of its configuration.
     - ``make signoff`` and ``make signoff-1.1`` in the release session;
       ``release-1.2``
   * - M4
     - A spare flop taken into use and stitched into a chain changes that
       chain's length, which the chip's test program must know.
     - moderate
     - The integration notes give the chain lengths of both releases:
       chain 3 grows from 739 to 740 flops in release 1.2 (section 5).
     - ``scan_shift`` on the ECO netlist, and ``scan_shift_test`` (a cut
       link); ``release-1.2``

7. Findings on the release 1.3 plan
===================================

The plan for release 1.3 (less power on the workload from a new layout of
the RTL, with every other target of release 1.2 held) was read against the
requirements. The findings below are fixed in the plan, and the test or
run named last in each row covers the fix.
``signoff-13`` is ``make signoff`` at commit ``2eed807``, and
``release-13`` the release run of commit ``08f172c``, which built the same
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With the gates moved to level 0 and the free registers left on
       level-0 buffers and leaves, a gated register and a free one would
       pass different stages, and a gate's delay grows with its load much
       faster than a clock buffer's, so the spread of the port registers
       and hold at ff would move.
     - serious
     - Every local group of registers, gated or free, gets a ``clkbuf_4``
       leaf. A gate stands where a level-0 buffer would, copied for each
       region of at most 4 leaves within 100 um and sized to it, and
       level-0 buffers are sized by their leaves (7.3).
     - the sign-off's ``clocks`` at every corner (spread 0.338 ns at ss,
       1.2: 0.334 ns) and hold at ff against 1.2 (+0.137 ns, 1.2:
       +0.130 ns) in ``signoff-13`` and ``release-13``
   * - W2
     - Power could be cut by downsizing cells or by easing the margins or
       the extraction, which would spend the timing margin of release 1.2
       and hide it behind a lower figure.
     - serious
     - No cell is downsized for power, and the uncertainties, derates and
       extraction of release 1.2 stay (12.3).
     - setup at func ss in ``release-13`` against +0.253 ns:
       +0.170 ns, and recovery +0.116 ns, both
       positive but below 1.2
   * - W3
     - Each new enable is logic that a mutant can change, and a mutant of
       an enable that a bench samples only in some cycles survives. The
       SRAM clock gate also hides an idle RAM read from the sign-off's
       rule for mutants that change only unused reads.
     - moderate
     - Each enable is the register's own load condition, and
       ``ahb_hrdata`` stays free, since the bench samples it only in data
       phases (12.2).
     - ``mutants``: the first RTL of 1.3 (``f683756``), with the SRAM
       gates alone, caught 26 of 30, since the mutant of ``u_traceback.issue`` that
       ignores start, set aside in the draw of 1.2 as a RAM read that no
       output uses, now counts as a survivor; with the register enables
       (``05c3379``) 27 of 30 and 17 of 20; ``signoff-13`` 28 of 30 and
       17 of 20; ``release-13`` 27 of 30 and 17 of 20
   * - W4
     - A gate whose enable misses a load, or an output register that loses
       its gate, changes an output only in cycles that the bench's own
       checks do not sample (``dec_margin`` between decisions, say), and
       the bench still passes.
     - serious
     - Every output of every bench run is compared with release 1.2 in
       every cycle after reset, with no allowance (12.1).
     - ``compare_outputs`` in ``make signoff`` (12 runs, 1,525,491 cycles,
       no difference in ``signoff-13``) and ``compare_outputs_test`` (the
       ``dec_margin`` register without its gate), which fails as it must
   * - W5
     - The plan held that only level 0 of the tree changes. Level 1 keeps
       its ``clkbuf_16`` and nearly its count (36, 1.2: 33), but it now
       drives the gates as well as the level-0 buffers, so its power rose
       from 1.28 to 2.17 mW.
     - moderate
     - None to the structure. The rise is counted in the figures by level
       (12.2), and level 1 is split into equal groups over the whole core
       (7.3).
     - clock power by level in the power breakdown of ``make signoff``
       (level 0 from 4.94 to 0.91 mW, gate leaves 0.75 mW); the sign-off's
       ``clocks`` and ``electrical`` (clock slew 124 ps at tt, worst slew
       0.455 ns at ss against 0.5 ns)

8. Findings on the release 1.4 plan
===================================

The plan for release 1.4 (release 1.3 closed at a 10.0 ns core clock, as a
drop-in for it) was read against the requirements, the RTL, the
constraints and the worst paths of release 1.3. The findings below are
fixed in the plan, and the test or run named last in each row covers the
fix. ``signoff-14`` is ``make signoff`` at commit ``7682cda``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A state's blocking boundary for the next symbol depends on the
       offset that the previous select chose, so moving the boundaries
       ahead of the loop would score blocked groups with a stale offset,
       and splitting a stage without freeing one would make six cycles a
       symbol.
     - serious
     - Only the terms that do not depend on the offset move ahead of the
       loop, the boundary is a 7-bit add and clamp at the head of the term
       stage, and the freed cycle takes the offset lookup; the shared
       add-compare-select stays (7.1, 13.3).
     - ``compare_outputs`` on every bench run at 12.5 and 10 ns (blocking
       and workload among them, no difference), ``bench_symbol_cycles`` 5,
       ``trellis_compare``, and setup at func ss on every loop register in
       ``signoff-14`` (worst loop endpoint +0.240 ns)
   * - V2
     - Bounding every crossing by a 10.0 ns core period breaks the reset
       crossings, whose budgets count from the fabric clock.
     - serious
     - Each bound follows its receiving clock and reason: the bridge's
       request and word into the core 10.0 ns, the crossings into the
       fabric clock 12.5 ns, and the reset crossings the 12.5 ns derived
       from the reset's length and the fabric period (5.2, 13.2).
     - the sign-off's ``slack`` (recovery bound +1.965 ns, setup bound
       +1.226 ns at func ss on the endpoint table) and ``exceptions`` in
       ``signoff-14``
   * - V3
     - A registered reset stage holds the decision link in reset one cycle
       longer, so a credit in the first cycle after reset is lost, which
       the locked bench cannot see.
     - serious
     - No reset stage: a buffer tree from the port, balanced to its sinks
       and kept from repair, inside the 3.1 ns that 10 ns leaves (13.4).
     - recovery +0.637 ns at ss and removal +0.188 ns at ff in
       ``signoff-14``; ``first_credit`` (no difference from release 1.3)
       and ``first_credit_test``, which fails on a registered reset stage
   * - V4
     - A new layout moves the insertion figure at which the chip balances
       the binner and decoder, and changes the pins' antenna areas.
     - serious, taken in part
     - The abstract keeps 1.3's outline, pins, layers and obstructions; the
       north and south pins keep 1.3's places. The integration notes list
       the new insertion at each corner and the changed antenna areas. The
       group means are not held to 1.3's figures.
     - ``check_lef_release`` (outline, pins, layers and obstructions equal,
       antenna data changed on 130 pins) and ``clock_insertion`` at ss, tt
       and ff beside 1.3's in the integration notes, section 3
   * - V5
     - A power figure without a target at 80 MHz looks like easing 1.3's
       48.0 mW.
     - moderate
     - 50.0 mW at 100 MHz is at most 46.0 mW at 80 MHz, since all but the
       SRAM budget scales with the clock; the figure is reported (13.8).
     - ``power_mw`` 47.11 mW at 100 MHz in ``signoff-14``, 43.69 mW derived
       at 80 MHz
   * - V6
     - Restating the planned size would reopen the count window.
     - moderate
     - The window of 10% around 30,506 cells holds.
     - ``count`` (32,095 cells, +5.2%) and the sign-off's ``size``
   * - V7
     - At 10 ns every fabric edge falls at one phase of the core clock, at
       12.5 ns at five, so a comparison at one period misses phases.
     - moderate
     - ``compare_outputs`` and ``first_credit`` run at both periods
       (13.1).
     - ``compare_outputs`` in ``make signoff`` (24 runs, 2,984,946 cycles,
       no difference) and ``compare_outputs_test``
   * - V8
     - Registering the survivor read data would move every decision by a
       cycle.
     - moderate
     - The state select is a registered one-hot ahead of the read; the
       read data stay unregistered (13.3).
     - ``compare_outputs``, and the survivor read path at func ss in
       ``signoff-14`` (+0.557 ns into the decision FIFO, +0.732 ns into
       the traceback state)
   * - V9
     - A change of the upper tree alone cost 1.8 mW in a trial of 1.3, and
       the room of 2.7 mW was not derived.
     - moderate
     - The balanced tree was costed on the flow's clock-tree power before
       it was taken (13.5).
     - ``runs/speed-1.4.rst``, section 6: clock buffers 6.90 mW without and
       7.11 mW with the balance at the clock tree; clock power by level in
       the power breakdown of ``make signoff``

9. Findings on the release 1.5 plan
===================================

The plan for release 1.5 (the netlist of release 1.4 in a 2:3 outline, long
north-south, beside the east-west block) was read against the requirements,
the records, settings and floorplan script of release 1.4, the SRAM
abstract and the locked limits, and its geometry and budgets were worked
again. The reading confirmed that the channel between the macro columns
is about 192 um wide inside the halos, that every new edge has room for
its pins (34 slot pins in about 90 um, 96 AHB pins in about 88 um), and
that a west clock pin reaches its farthest sink in about 2,000 um against
2,030 um from the south pin of release 1.4. It expected the shorter met5
straps to lower the IR drop. The findings below are fixed in the plan,
except X3, which is kept as planned for the reason given, and the test or
run named last in each row covers the fix or the reason. ``trial-15`` is
the derivative's layout of commit ``94c109e`` with the sign-off groups
and project checks listed in ``runs/README.rst``, and ``release-15`` the
release run of release 1.5 (``runs/release-1.5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Three macro rows leave about 660 um of height. With a band at each
       pin edge and band A between the kernel rows, the middle band keeps
       at most 400 um, and the trellis alone fills 61% of it before the
       correlator joins it (release 1.4 places at 52%). A fence 70 um deep
       in the 192 um channel holds 13,444 um2 against about 29,200 um2 in
       release 1.4, and the decision link's FIFO alone would take 58% of
       it against the fence limit of 40%.
     - serious
     - Rows 1 and 3 flush with the north and south core edges, the port
       fences sized by area (192.5 by 152.0 um, 29,263 um2, at least
       29,200 um2), the flux estimator with the fetch in band A, and the
       bands sized from their units' cell area at about 50% density, which
       gives the middle band 568 um (14.3).
     - the placement density map and the worst slack by path class of
       both arrangements in ``runs/derivative-1.5.rst``, and the floorplan
       check's fence limit (38.1% and 37.1% of the fences on the placed layout
       of ``trial-15``, against 40%)
   * - X2
     - ``check_lef_release`` holds the abstract to release 1.3's outline
       and pin places, and every signal pin of the derivative moves to
       another edge, so the derivative could never pass every project
       check.
     - serious
     - ``check_lef_release`` holds the east-west block only, and
       ``check_pin_plan`` holds the derivative's abstract to its own
       committed pin plan, pin by pin and edge by edge (14.5, 14.8).
     - both checks in ``make signoff``, ``check_lef_release`` on the
       east-west block and ``check_pin_plan`` on the derivative, and their
       tests, each of which must see a moved pin refused
       (``check_pin_plan_test`` also a pin on the wrong edge)
   * - X3
     - With the module name kept, the derivative's LEF, Liberty and GDS
       top cell are ``ppm_demapper`` at 1,253.04 by 1,882.24 um beside the
       released one at 1,873.58 by 1,253.92 um.
     - minor, not changed
     - The name stays, because the locked bench and the sign-off run the
       top by it, and a renamed copy would hand the chip views that the
       sign-off did not check. The derivative's views stand in folders of
       their own (``build/ns/views``, ``lib/ns/``, ``doc/ns/``), and the
       integration notes say that a chip takes one of the two (14.8).
     - the rebuilt checks of each configuration on its own folder in
       ``release-15``: the committed models and pin and spare tables of
       ``lib/`` and ``doc/`` against ``build/views``, and those of
       ``lib/ns/`` and ``doc/ns/`` against ``build/ns/views``
   * - X4
     - The east-west geometry lives in the floorplan script, and the DEF
       lists pins, regions and blockages in the order in which they were
       made, so a shared rewrite of that script can change the east-west
       DEF with no change of settings.
     - minor
     - The east-west floorplan script and settings stay as released, with
       only a hook at the end of the settings that reads a configuration's
       own settings file, and the derivative has its own floorplan script
       and settings (14.8).
     - ``release_sums`` in the release record of ``release-15``, which
       builds ``45d0d71`` in the same conditions and compares the SHA-256
       sums of the synthesized netlist and the east-west routed DEF, and
       ``release_sums_test``, which refuses a moved cell and a missing DEF

10. Findings on the release 1.6 plan
====================================

The plan for release 1.6 (the kernel table in four 1024x8 byte lanes, as a
third configuration beside the two released blocks) was read against the
requirements, the locked limits, the kernel fetch, SRAM wrapper,
correlator and host bridge of release 1.5, the block specification, the
release records of 1.4 and 1.5, the east-west floorplan script and
settings, the comparison script and the kit's LEF and typical views of
both macro shapes. The reading confirmed that the lane address 2r + w is
``haddr[11:2]``, that no host access can fall between the two reads of a
fetch, that a start cannot fall inside a fetch, the outline arithmetic
(2,400,455 um2 on a 458-row core), G1 and G2 of about 420 um together and
about 1.0 mW more for the lanes' clock pulses. The findings below are fixed
in the plan, and the test or run named last in each row covers the fix.
``trial-16`` is the derivative's layout of commit 9f6e2a6 with the
sign-off groups and project checks listed in ``runs/README.rst``, and
``release-16`` the release run of release 1.6 (``runs/release-1.6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The plan let the row load one cycle later if the half-cycle read
       from the lanes to the row register could not close. The bench
       checks each decision's cycle against the model, so every decision
       would fail, and so would the comparison with release 1.4. The
       estimate of +2.45 ns was for a register beside the macros, and the
       row register stands beside the correlator, which leaves about
       +1.0 ns at ss.
     - serious
     - No later row. Word 1 is loaded straight from the lanes at the edge
       at which release 1.4 loads its row, and at least +1.0 ns on the
       worst lane at placement is a pass criterion of the arrangements
       (15.3, 15.6).
     - the half-cycle read by lane at placement in
       ``runs/derivative-1.6.rst`` (worst lane +2.440 ns on the kept
       arrangement, +1.178 ns on the other) and on the routed layout of
       ``trial-16`` (+2.435 ns at ss, ``make sram_paths``), the locked
       bench on the derivative's RTL and netlists, ``compare_outputs`` and
       ``fetch_compare``
   * - Y2
     - A host table access that reaches the fetch in its second cycle is
       granted one core cycle later than in release 1.4, so its
       acknowledge can miss a fabric edge and ``ahb_hreadyout`` and
       ``ahb_hrdata`` move one fabric cycle. The comparison traced both at
       every fabric edge with no allowance, and the resets run reads a
       table word while symbols stream.
     - serious
     - The interface document states the two-cycle hold and its wait
       state. The comparison takes core-domain outputs in every cycle and
       fabric-domain outputs transfer by transfer, a table access allowed
       to end at most one fabric cycle later, and reruns release 1.4 with
       the same transfers held one cycle longer where a run has such a
       transfer, since the bench's stimulus follows the fabric cycles
       (15.4).
     - ``compare_outputs`` on every bench run of the derivative at 12.5
       and 10 ns, and its test, which must see a table access two fabric
       cycles late refused
   * - Y3
     - The east-west block places a macro's top edge 0.8 to 1.5 um above a
       multiple of 6.9 um. With the core margin of 10.88 um a lower lane
       flush with the south edge has its top edge 1.94 um above a grid
       line, which no row shift of the floorplan script brings into the
       window.
     - minor
     - The lower lanes stand 6.11 um above the south core edge, with the
       top edge 1.15 um above the line, which leaves a channel of
       346.73 um (15.5).
     - the floorplan check's macro rows and track rule, whose test refuses
       a lower lane moved 3 um, and the density map at placement in
       ``runs/derivative-1.6.rst``
   * - Y4
     - A fence 70 um deep in the lanes' channel holds 23,300 um2, and the
       slot input would fill it to about 47% against the floorplan
       check's 40%.
     - minor
     - The fences are sized by area, at least 29,200 um2: 90.0 by
       326.7 um in the lanes' channel and 68.0 by 430.8 um in the
       survivor column (15.5).
     - the floorplan check's fence area and density limits, whose test
       refuses a fence cut to 16,336 um2 and a fence filled to 74.9%

11. Findings on the release 1.7 plan
====================================

The plan for release 1.7 first made an extended-temperature grade at
100 MHz by a timing ECO on release 1.4's routed database, with its clock
trees kept. It was read against the requirements, the sign-off's notes on
timing, frozen layouts and ECOs, the block specification's section 9, the
release record and worst paths of release 1.4, its constraints and
settings, and the kit's Liberty tables at the loads and slews of 1.4's
reports. The figures of the failing cases are estimates from those tables,
made before any run. The findings below are fixed in the plan, which moved
the grade to 80 MHz with a layout of its own, and the test or run named
last in each row covers the fix. ``release14-corners-10.0`` and ``-12.5``
are the runs of ``make measure_corners`` (``runs/corners-1.4.rst``),
``trial-17`` is the grade's layout of commit 696034a with every
group of the sign-off and every project check (``runs/grade-1.7.rst``),
and ``release-17`` the release run (``runs/release-1.7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Release 1.4's worst path (+0.233 ns at ss 100 °C) grows by about
       1.1 to 1.5 ns at ss -40 °C, where full-adder arcs are 15 to 24% and
       inverting rises 33 to 47% slower and the falling-data setup of
       ``sdfrtp_1`` grows from 0.68 to 1.01 ns. Sizing recovers 0.2 to
       0.3 ns a path, so no ECO closes 100 MHz cold.
     - serious
     - The grade runs at the specification's 12.5 ns on a layout of its
       own (16.1).
     - the measured table at 10.0 and 12.5 ns (-1.315 ns and +1.185 ns
       at ss -40 °C), and the grade's setup at ss -40 °C in ``trial-17``
       and ``release-17``
   * - Q2
     - The kept trees break the cap and the slew limit cold: the seven
       clock cells of 1.4's launch path put its latest sink at about 3.8
       to 3.9 ns against 3.5 ns, its first level's slew reaches about
       0.62 ns against 0.5 ns, and the reset tree's extra 0.6 ns leaves
       recovery at about zero.
     - serious
     - Both trees are planned for the cold corner and built anew:
       inverting trunk cells, no level-1 balance, the reset tree's upper
       nets on the clock layers, insertion read at both slow corners on
       the estimate at global routing (16.4, 16.5).
     - the measured table (3.878 and 3.952 ns, 0.634 ns, -0.051 ns at
       10.0 ns), the tree variants of ``runs/grade-1.7.rst``, and the
       grade's insertion, slews and recovery at both slow corners in
       ``trial-17`` and ``release-17``
   * - Q3
     - A derate for each corner gives the SRAM late 0.86 and early 0.60 at
       ff 100 °C and 1.00 at tt, below the sign-off's 10% on a
       typical-only view, while the macro's own corner is unknown. The
       envelope itself grows from 2.16 to about 2.4 at ss -40 °C, and the
       survivor reads into the traceback and decision FIFO were estimated
       to fall to about -0.77 ns at 100 MHz.
     - serious
     - One envelope over the five corners at every corner, late 2.40 and
       early 0.53, with the survivor reads as named classes (16.6).
     - ``sram_margin`` on the grade's constraints (slow ratio 2.399 at
       ss -40 °C) and its test, which refuses release 1.4's 2.16, and the
       survivor-read rows of the measured table and of
       ``runs/release-1.7.rst``
   * - Q4
     - With the five corners named only in the project's configuration,
       deleting ``ss_n40C_1v60`` there would still pass the lock check,
       and the grade would sign off without its cold corner.
     - serious
     - The five corners, with their roles and extraction rules, are in the
       grade's locked limits.
     - the lock comparison of every sign-off run of the grade (``lock``
       in ``trial-17`` and ``release-17``)
   * - Q5
     - The plan held the binner and decoder groups to 100 ps at every
       corner, where release 1.4 holds 100, 60 and 40 ps at ss, tt and ff.
     - minor
     - 100 ps at both ss corners, and at tt and both ff corners 100 ps
       scaled by the corner's mean insertion against the larger ss mean,
       never above 100 ps (16.1).
     - ``clock_insertion`` at the five corners in ``trial-17``, and its
       test, which refuses a tolerance of 1 ps and a delayed decoder
       register

12. Findings on the release 1.7.1 plan
======================================

The plan for release 1.7.1 was first written as release 1.8, a reissue of
the x8 derivative's views. It was read against the requirements, the block
specification's sections 14 to 16, the project's makefiles, settings,
constraints, view and report scripts, the x8 models' headers and the
release records of 1.7. The findings below are fixed in the plan, which
became a patch release of the scripts, and the test or run named last in
each row covers the fix. ``trial-171`` is the build of the four layouts
with their views from the scripts of commit ``e12d378``
(``runs/patch-1.7.1.rst``), ``release14-corners-10.0`` and ``-12.5`` are
the runs of ``make measure_corners`` made again with those scripts, and
``release-171`` is the release run (``runs/release-1.7.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The GDS writer stamps the write time in the library and structure
       headers, so two builds of one DEF give two GDS files, and a promise
       that every view equals release 1.7's fails on the GDS alone.
     - serious
     - Text views and DEFs are compared byte for byte. The GDS is not, and
       the equal DEFs with the unchanged GDS script stand for it (17.4).
     - the sums of ``release_sums`` in ``release-171``, and the sign-off's
       rebuilt group (models, pin and spare tables) in every run of it
   * - P2
     - The shift file was set in each configuration's settings apart from
       make, which passed the functional file alone. ``make
       measure_corners`` timed release 1.4's shift-mode insertion under
       the grade's settings and so under ``constraints/xt/shift.sdc``, and
       the x8 models' headers named the settings' file while the timing
       read the east-west files.
     - serious
     - Each configuration names both mode files once, in its sign-off
       modes, and every stage reads that definition, with no east-west
       default (17.1). The record tables each stage's files by
       configuration before and after.
     - the stage table of ``runs/patch-1.7.1.rst``, the views rule's
       refusal of ``constraints/func.sdc`` for the x8 derivative, and
       ``make measure_corners`` run again under ``constraints/shift.sdc``
   * - P3
     - A project check of which file a rule read would test the build
       scripts, which the requirements leave out of scope, and would
       compare the mode definition with itself.
     - serious
     - No such check. The views rule refuses a source other than its
       mode's file, as it refuses a driving cell.
     - the views build itself, whose refusal was seen once on a bad input
       (``runs/patch-1.7.1.rst``, section 1)
   * - P4
     - The x8 models are expected to come out identical: they hold port
       arcs alone, the lanes are no sinks, the lane derates stay inside
       the model and ``scan_en`` is held in both modes, so only comment
       lines of the chip constraints can change.
     - minor
     - The plan expects byte-identical models, held by the rebuilt group,
       and quotes the chip constraints' difference (17.2).
     - the x8 views written again under ``constraints/x8/`` in
       ``trial-171`` and from the released layout, ``lane_port_paths``
       with its test, and the rebuilt group in ``release-171``
   * - P5
     - Fixing the classifier left the README's open item with the old
       figure (+0.075 ns against the sign-off's -0.051 ns).
     - minor
     - The README, the integration notes and the block specification
       quote the table written again; release 1.7's run records stay as
       written.
     - ``runs/corners-1.4.rst`` written again by ``make measure_corners``
       (classifier -0.050 ns against -0.051 ns), and the documents that
       quote it
