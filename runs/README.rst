=============================================
HESSITE-PPMD slot demapper: table of runs
=============================================

1. Runs
=======

Each run that decided something is listed below, newest last, with the commit
of the RTL and scripts it ran on. Timing is at ``ss_100C_1v60`` with the
functional constraints (5% OCV, 0.4 ns setup uncertainty on ``core_clk``, 0.6 ns
on ``fabric_clk``). Placement figures use placement parasitics and ideal
clocks. Area is standard-cell area without fill.

==========  ======  ==========  ===========  =========  =========  ==========  =========  =====  =============
Run         Commit  Stage       core WNS ns  fabric ns  TNS ns     hold ns     Overflow   DRC    Area um2
==========  ======  ==========  ===========  =========  =========  ==========  =========  =====  =============
synth-4     d2efa0b synthesis   (estimate)   --         --         --          --         --     26,410 cells
synth-8     d2efa0b synthesis   +0.02 (est.) +7.53      --         --          --         --     30,506 cells
place-8     d2efa0b placement   +0.037       +6.823     0.000      +0.238      not run    --     443,381
==========  ======  ==========  ===========  =========  =========  ==========  =========  =====  =============

2. Records
==========

- ``first_synthesis.rst``: first synthesis, cell count against the plan, and
  the choice of ``TRELLIS_STATES``.
- ``first_placement.rst``: outline, utilization and placed timing.
