==================================================
First synthesis and the trellis state count
==================================================

1. Result
=========

The RTL of commit ``d2efa0b`` was synthesized at ``ss_100C_1v60`` with both
accepted state counts, and the project's count script compared each netlist
with the planned 36,000 cells. The figures are given below.

==================  ========  ======  ==========  ===========
``TRELLIS_STATES``  Cells     Ratio   Registers   Clock gates
==================  ========  ======  ==========  ===========
4                   26,410    0.734   4,806       149
8                   30,506    0.847   5,306       149
==================  ========  ======  ==========  ===========

Eight states come nearest the plan and are kept. The count is 15% under the
plan with the parameter set, because the trellis shares one add-compare-select
between the two halves of the states (one symbol is five cycles, and each half
needs two). The fully parallel form of the architecture came to about 34,000
cells for the trellis alone in a unit synthesis. Nothing was padded or cut to
reach the planned figure.

2. Timing at synthesis
======================

Synthesis estimated the 12.5 ns clock met with 0.02 ns to spare, with the
worst path in the correlator's five-term sum. The fabric clock had 7.53 ns to
spare. The plain timing report before buffering showed ``u_trellis`` compare
paths at -2.38 ns, which layout buffering and sizing then closed (see the
placement record).

3. Not run
==========

No gate-level simulation of this netlist was run by sign-off's gate
simulation check. The equivalence check against the RTL passed (exit 0).
