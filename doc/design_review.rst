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
