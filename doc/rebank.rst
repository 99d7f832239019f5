=================================================
HESSITE-PPMD slot demapper: kernel table rebank
=================================================

1. Memories before and after
============================

The kernel table holds one 64-bit row for each of the 512 flux regimes
(block specification, section 2.3). The pre-release architecture assumed the
512x32 SRAM shape for it, so the table filled two macros, one for word 0 and
one for word 1 of every row, addressed by the whole 9-bit regime. The memory
release withdrew that shape. The table now fills four 256x32 macros
(``sky130_sram_1kbyte_1rw1r_32x256_8``) in two banks, selected by the
regime's most significant bit, as given in the following table.

=================================  ====================================  ===============
Instance                           Contents                              Address
=================================  ====================================  ===============
``u_kernel_fetch.u_bank0_low``     word 0 of regimes 0 to 255            ``regime[7:0]``
``u_kernel_fetch.u_bank0_high``    word 1 of regimes 0 to 255            ``regime[7:0]``
``u_kernel_fetch.u_bank1_low``     word 0 of regimes 256 to 511          ``regime[7:0]``
``u_kernel_fetch.u_bank1_high``    word 1 of regimes 256 to 511          ``regime[7:0]``
=================================  ====================================  ===============

A fetch selects both macros of one bank and leaves the other bank
deselected, so two of the four macros are read for each symbol. The two
survivor macros are unchanged by the rebank.

2. Bank multiplexer
===================

The macro gives its read data after the falling edge of the clock that takes
the address. Each macro output is therefore registered at the next rising
edge (``u_kernel_fetch.g_read[*].value``), and the bank multiplexer stands
between those registers and the row register, selected by the regime's most
significant bit as registered with the fetch. The half-cycle read thus ends
at a register, and the multiplexer has a whole cycle of its own. The fetch
takes four cycles from ``regime_valid`` to ``row_valid`` (block
specification, section 3.1), which the latency budget of section 3.2 holds.

The worst paths of the fetch at the slow corner on the released layout are
given in the following table, with the SRAM delays derated by the slow ratio
(block specification, section 9.2).

==========================================  ==========
Path                                        Slack ns
==========================================  ==========
SRAM read to bank multiplexer register      3.634
Bank multiplexer register to row register   8.827
==========================================  ==========

3. Latency and address map
==========================

The host address map is the pre-release one: row ``r``, word ``w`` of the
kernel table is at 0x1000 + 8r + 4w, whatever bank holds it, because the
kernel fetch routes a host access by ``r[8]`` to a bank and by ``w`` to a
macro (interface document, section 3). The latency from a symbol's last slot
to its decision is at most 400 core cycles, as before the release. The runs
that show both are given below.

==================  =============================================================
Run                 What it shows
==================  =============================================================
``test=table``      all 1,024 words written by the pre-release map, read back,
                    and decisions taken with the written taps
``test=workload``   one symbol every 5 cycles and a latency of 323 cycles
``test=gaps``       latency with idle gaps of 0 to 19 cycles, at most 400
``test=ages``       the age trigger at every ring entry, at most 400
==================  =============================================================

4. Memory list
==============

``scripts/memory_list.tcl`` writes the memory list from the installed kit.
It lists every SRAM that has a LEF view in the kit's ``sky130_sram_macros``
folder, with its typical Liberty and Verilog views, and fails if one of them
is missing. It leaves out only the shapes that it names with a reason: the withdrawn 512x32 (``sky130_sram_2kbyte_1rw1r_32x512_8``) and an
older build of the 256x32 with other supply names. Synthesis reads only the
listed macros, so an instance of the withdrawn shape is an unknown module and
stops synthesis. The fault ``tests/faults/withdrawn_macro.patch`` puts the
512x32 back into the SRAM wrapper, and the sign-off's fault check shows that
synthesis then fails with "not in the memory list".

5. Byte lanes of the x8 derivative
==================================

The x8 derivative (block specification, section 15) holds the same table in
four 1024x8 macros (``sky130_sram_1kbyte_1rw1r_8x1024_8``), the kit's other
current shape, which the memory list gives beside the 256x32. Each macro is
a byte lane of both words of every row, as given in the following table
beside the banked table.

==============================  ==================================  ==================
Instance                        Contents                            Address
==============================  ==================================  ==================
``u_kernel_fetch.u_lane0``      bits 7:0 of words 0 and 1, all      2r + w
                                512 rows
``u_kernel_fetch.u_lane1``      bits 15:8                           2r + w
``u_kernel_fetch.u_lane2``      bits 23:16                          2r + w
``u_kernel_fetch.u_lane3``      bits 31:24                          2r + w
==============================  ==================================  ==================

The lane address is the host's row and word fields (``haddr[11:2]``), so the
host address map holds without a bank select, and a host word access is one
access of all four lanes. A fetch reads all four lanes twice, word 0 and
then word 1, and has no bank multiplexer. Word 0 is registered beside the
lanes (``u_kernel_fetch.g_read[*].value``, 32 bits where the banked table
has 128), and the row register loads word 1 straight from the lanes, so the
row is valid in the same cycle as with the banked table. The read of word 1
is a half-cycle path, and its slack on each lane is reported at placement
and in the release record of 1.6.

The memory-list script is unchanged. The derivative's synthesis reads both
listed shapes, and the withdrawn 512x32 still fails its synthesis, since the
survivor macros keep the 256x32 wrapper.
