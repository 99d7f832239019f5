=================================================
HESSITE-PPMD slot demapper: ports and registers
=================================================

1. Ports
========

Every output comes from a register next to its pin. Slot and credit inputs go
straight into registers. The ports are listed in the following table.

==================  =====  ==========  =============  ===========================================
Port                Dir    Clock       Edge           Description
==================  =====  ==========  =============  ===========================================
``core_clk``        in     --          south          core clock, 100 MHz (80 MHz to 1.3)
``core_rst_n``      in     core_clk    south          core reset, active low
``fabric_clk``      in     --          north          fabric clock, 50 MHz
``fabric_rst_n``    in     fabric_clk  north          fabric reset, active low
``slot_valid``      in     core_clk    west           beat present
``slot_first``      in     core_clk    west           beat 0 of a symbol (marker)
``slot_counts``     in     core_clk    west           [31:0], slot ``8b+i`` in bits ``4i+3:4i``
``dec_valid``       out    core_clk    east           one decision, one cycle
``dec_symbol``      out    core_clk    east           [4:0] decided slot
``dec_erasure``     out    core_clk    east           margin below the regime's threshold
``dec_margin``      out    core_clk    east           [2:0] margin code
``dec_credit``      in     core_clk    east           one credit returned per cycle high
``ahb_hsel``        in     fabric_clk  north          AHB-Lite slave select
``ahb_haddr``       in     fabric_clk  north          [12:0] byte address in the 8 KB window
``ahb_htrans``      in     fabric_clk  north          [1:0] transfer type
``ahb_hwrite``      in     fabric_clk  north          write
``ahb_hsize``       in     fabric_clk  north          [2:0] size; only word (2) is accepted
``ahb_hburst``      in     fabric_clk  north          [2:0] not used; bursts are single transfers
``ahb_hprot``       in     fabric_clk  north          [3:0] not used
``ahb_hwdata``      in     fabric_clk  north          [31:0] write data
``ahb_hready``      in     fabric_clk  north          previous transfer complete
``ahb_hreadyout``   out    fabric_clk  north          transfer complete
``ahb_hresp``       out    fabric_clk  north          ERROR response
``ahb_hrdata``      out    fabric_clk  north          [31:0] read data
``scan_en``         in     --          south          scan shift enable
``test_mode``       in     --          south          test mode, bypasses reset synchronizers
``scan_in``         in     core/fab.   south          [7:0] chain inputs (chain 7 on fabric_clk)
``scan_out``        out    core/fab.   south          [7:0] chain outputs
==================  =====  ==========  =============  ===========================================

Release 1.3 changes nothing seen at the ports in any cycle after reset. It
spends less power through clock gates whose enables are the load
conditions of their registers, and every output of every bench run is
compared with that of release 1.2 in every cycle after reset, with no
difference allowed (block specification, section 12.1).

Release 1.4 is the 100 MHz grade of release 1.3. Every port, its edge, its
place and its bit order are those of release 1.3, and the port budgets
stay in nanoseconds (slot counts 4.4 ns in, decisions and ``dec_credit``
6.2 ns, ``core_rst_n`` 6.2 ns, AHB 9.0 ns in and 10.0 ns out), since they
are the neighbours' own delays. One symbol is taken every five core cycles,
20 Msymbol/s at 100 MHz, and the latency stays at most 400 core cycles
(4.0 us). Every output equals that of release 1.3 in every cycle after
reset, at 12.5 and at 10 ns, and a credit in the first cycle after a core
reset is counted as before (block specification, section 13.1).

Release 1.5 adds the north-south derivative ``ppm_demapper_ns``, the same
netlist in a 2:3 outline (block specification, section 14). It has exactly
the ports above, with the same directions, clocks, timing, budgets and
behaviour, and only their edges and layers change, as given in the
following table. Buses run from bit 0 in order, west to east on the north
and south edges and north to south on the west and east edges. The place
of every pin is in the derivative's pin table in the integration notes.

===============================================  ===============  ===========
Ports                                            East-west block  Derivative
===============================================  ===============  ===========
``slot_counts``, ``slot_valid``, ``slot_first``  west, met3       north, met2
``dec_*``                                        east, met3       south, met2
``ahb_*``, ``fabric_clk``, ``fabric_rst_n``      north, met2      east, met3
Test pins, ``core_clk``, ``core_rst_n``          south, met2      west, met3
===============================================  ===============  ===========

2. Decision link
================

``dec_valid`` is high for one cycle per decision, with ``dec_symbol``,
``dec_erasure`` and ``dec_margin``. Decisions leave in symbol order. A
decision is sent only while the link holds a credit; it starts with 8 after
``core_rst_n`` and gets one back in each cycle with ``dec_credit`` high. The
behaviour of the link is given in section 2.7 of the block specification.

The latency of a decision is counted from the cycle in which its symbol's
fifth beat is on the ports to the cycle in which ``dec_valid`` is high for it.

3. Address map
==============

Byte addresses are offsets in the block's 8 KB window (``ahb_haddr[12:0]``).
Only word transfers at word addresses are accepted; any other size or
alignment gets an ERROR response. The map is given in the following table.

=====================  ===================================================================
Range                  Contents
=====================  ===================================================================
0x0000 to 0x00FF       control and status registers (section 4)
0x0800 to 0x0BFC       ``u_states_low`` word ``n`` at 0x0800 + 4n, memory test only
0x0C00 to 0x0FFC       ``u_states_high`` word ``n`` at 0x0C00 + 4n, memory test only
0x1000 to 0x1FFC       kernel table: row ``r``, word ``w`` at 0x1000 + 8r + 4w
other                  read as zero, writes ignored, zero-wait OKAY
=====================  ===================================================================

The survivor window is open only while ``STATUS.FLUSHED`` is 1 in the core
cycle that takes the access (E - 1, section 6.1). An access at any other time gets an ERROR response and has no effect. Kernel table
accesses are allowed at any time, but a fetch between the two word writes of
a row sees the new word 0 with the old word 1, so tables are loaded while the
demapper is disabled.

4. Registers
============

The registers are in the core domain and are reset by ``core_rst_n``. Offsets
not listed in the table read as zero and ignore writes. Bits outside the
listed fields read as zero and ignore writes.

======  ========================  ======  =======  ===============================================
Offset  Register                  Access  Reset    Description
======  ========================  ======  =======  ===============================================
0x00    ``CTRL``                  RW      0x40000  [0] ENABLE, [13:8] DEAD_TIME D in slots,
                                                   [18:16] AVERAGE_SHIFT k
0x04    ``STATUS``                RO/W1C  0x2      [0] ENABLED, [1] FLUSHED (RO); [8]
                                                   SHORT_SYMBOL, [9] EXTRA_BEAT, [10]
                                                   CREDIT_OVERFLOW, [11] BLOCK_DROPPED, [12]
                                                   ERASURE_SENT (sticky, write 1 to clear)
0x08    ``SYMBOL_COUNT``          RO/WC   0        complete symbols taken
0x0C    ``DECISION_COUNT``        RO/WC   0        decisions sent on ``dec_valid``
0x10    ``SHORT_COUNT``           RO/WC   0        short symbols
0x14    ``EXTRA_COUNT``           RO/WC   0        extra beats
0x18    ``DROP_BLOCK_COUNT``      RO/WC   0        blocks dropped for want of FIFO room
0x1C    ``DROP_DECISION_COUNT``   RO/WC   0        decisions in dropped blocks
0x20    ``FLUX``                  RO      0        [12:0] background average, [31:16] signal
                                                   average (section 2.2 of the specification)
0x24    ``LINK``                  RO      0x80000  [8:0] last regime, [19:16] credits held
======  ========================  ======  =======  ===============================================

Counters are 16 bits, saturate at 0xFFFF, and are cleared by a write of any
value (WC). ``STATUS.FLUSHED`` is 1 after reset, since nothing is stored.

The sticky bits of ``STATUS`` are set by their events, cleared by a write of
1 to the bit and by ``core_rst_n``, and kept through ``fabric_rst_n``.
``STATUS.ERASURE_SENT`` (bit 12, from release 1.2) is set by every decision
that leaves on the decision link with its erasure flag, that is every core
cycle in which ``dec_valid`` and ``dec_erasure`` are both 1. Because
``dec_erasure`` holds its value between decisions, it sets nothing alone,
and the decisions of a dropped block never leave the link. The host can
read the bit as a link-quality alarm without reading the counters.

A sticky bit is loaded at the core clock edge that ends the cycle of its
event. So is every counter. The event is in cycle a + 2 for a complete
symbol, c + 2 for a short symbol or an extra beat whose marker or beat is on
the ports in c, the ``dec_valid`` cycle for a decision, t + 1 for a block
dropped at a trigger in t, and c + 1 for a credit overflow from
``dec_credit`` in c. ``FLUX`` and ``LINK.regime`` are loaded at the edge that
ends a + 4. A register read samples the register in the core cycle after the
core takes the request from the bridge, so a read that the core takes in
the cycle of the decision's ``dec_valid``, or later, returns
``ERASURE_SENT`` at 1, and a read taken one cycle earlier returns 0.
``DEAD_TIME`` and ``AVERAGE_SHIFT`` read back as written and reach the
pipeline only when a stream starts (section 6).

5. Transfers
============

5.1 AHB-Lite
------------

A transfer is taken in the address phase when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is a
sequence of single transfers. Transfers are answered as listed below.

=====================================  ===========================================================
Transfer                               Response
=====================================  ===========================================================
core in reset (seen through the        two-cycle ERROR; a transfer waiting on the bridge is
reset synchronizer)                    abandoned with a two-cycle ERROR
size other than word, or ``haddr``     two-cycle ERROR
bits 1:0 not zero
unmapped address                       zero-wait OKAY, read data zero
register, table or survivor word       5 to 12 wait states while the bridge carries the access
                                       to the core (next table), then OKAY with read data, or a
                                       two-cycle ERROR if the core refuses it (survivor window
                                       closed)
=====================================  ===========================================================

The wait states of a bridged transfer, the cycles with ``ahb_hreadyout`` low
before its response, are given in the following table for each rated core
period with a 20 ns fabric clock. A transfer after an idle bus has the first data-phase cycle of section
6.1 that ends four or more fabric cycles after the previous bridged transfer
completed, and a transfer after a bridged one has its address phase in the
completing cycle of that transfer. The request takes two synchronizer stages
into the core, which answers a register access two core cycles after it takes
it and a survivor or table access five cycles after, a table access one cycle
later when it meets a fetch (two on the x8 derivative). The acknowledge then
takes two synchronizer stages back, and the slave answers in the second
fabric cycle after it. A transfer after a bridged one also waits for the
previous handshake to return to zero, one more crossing each way.

===========================  ============  ============  ============  ============
Access                       10 ns, idle   10 ns, after  12.5 ns,      12.5 ns,
                                           a transfer    idle          after a
                                                                       transfer
===========================  ============  ============  ============  ============
register                     5 to 6        7 to 9        5 to 6        8 to 9
survivor word                6 to 7        8 to 10       7 to 8        10 to 11
table word                   6 to 8        8 to 11       7 to 9        9 to 12
===========================  ============  ============  ============  ============

The ranges hold for every phase of the two clocks and for a fabric period
within 2% of 20 ns, include the x8 derivative's table accesses (section 5.3),
and hold for every transfer except an access whose address phase is in the
first fabric cycle after ``fabric_rst_n`` is released (section 6.1) and the
two cases of the next sentence. A survivor access that the core refuses waits
as a register access does, and a transfer right after it waits up to one cycle
less than the table gives.

A two-cycle ERROR has ``ahb_hresp`` high in both cycles and
``ahb_hreadyout`` low in the first. Read data are valid in the cycle in which
``ahb_hreadyout`` is high and ``ahb_hresp`` is low. Write data are taken from
``ahb_hwdata`` in the first data-phase cycle.

5.2 Shared resources
--------------------

A host table access takes the table port in cycle E + 1 (section 6.1), or in
the first later cycle that no fetch takes. Where requests can meet on one
address or resource, the outcome is as given in the table below.

==========================================  ===================================================
Requests                                    Outcome
==========================================  ===================================================
fetch and host table access, same cycle     the fetch takes the port; the host access waits
                                            for the next free cycle
host table access in the cycle after a      x8 derivative only: the fetch keeps the port for
fetch                                       word 1; the host access waits one core cycle
fetch and host write to the same row        the fetch reads the old row
survivor write, traceback read, memory      the write first, then the read; a memory test
test                                        access happens only while flushed, when neither
                                            of the others occurs
credit returned while a decision is sent    both counted
credit returned with 8 held                 count stays 8, ``CREDIT_OVERFLOW`` set
counter event and clearing write, same      the write wins; the event is not counted
cycle
sticky status event and its W1C write,      the event wins; the bit stays set (bits 8 to
same cycle                                  12, ``ERASURE_SENT`` included)
``CTRL.ENABLE`` set before ``FLUSHED``      the undecided tail is discarded, and only
                                            blocks already committed are sent (section 6)
==========================================  ===================================================

5.3 Table port of the x8 derivative
-----------------------------------

In the x8 derivative (block specification, section 15) a fetch holds the
kernel table port for two core cycles, the fetch cycle and the one after,
to read word 0 and word 1 of the row from the byte lanes, where the other
configurations hold it for one. A host table access that reaches the port
in the second cycle is granted one core cycle later. Its acknowledge can
then miss a fabric edge, so the transfer takes one fabric cycle more: one
more wait state with ``ahb_hreadyout`` low before the same response and
read data. Only table accesses (0x1000 to 0x1FFF) are affected, by at most
one wait state each, and only while the demapper fetches, one fetch in
every symbol of five core cycles. An access that meets the second cycle
takes the extra wait state in about half of the phases of the two clocks
at a 10 ns core period. Register and survivor accesses take the same waits
as in the other configurations.

5.4 Resets during a bridge transfer
-----------------------------------

A host access is carried by a four-phase request and acknowledge. The
fabric side loads address, direction and write data, then raises the
request; the core side performs the access when it sees the request, loads
its read data and raises the acknowledge; the fabric side completes the AHB
transfer when it sees the acknowledge and drops the request; the core side
then drops the acknowledge. The outcome of a reset at each step is given in
the following table.

====================================  ===========================  ===========================
Step when the reset falls             ``fabric_rst_n``             ``core_rst_n``
====================================  ===========================  ===========================
address loaded, request not seen      access never performed       ERROR on the AHB side
request seen, access in progress      access completes whole       access abandoned; a table
                                                                   or survivor write is done
                                                                   whole or not at all; ERROR
acknowledge raised, not yet seen      transfer lost with the bus   ERROR on the AHB side
acknowledge seen by the fabric        transfer already complete    transfer already complete
====================================  ===========================  ===========================

After either reset, each side ignores the other's request or acknowledge
until it has seen it low.

6. Stream start and stop
========================

6.1 Write cycle
---------------

The core takes each bridged access, read or write, in cycle E - 1, and a write
to ``CTRL`` takes effect in cycle E. When the first data-phase cycle of the
access ends four or more fabric cycles after the rising edge of ``fabric_clk``
that completed the previous bridged transfer, E starts at the third rising
edge of ``core_clk`` after the rising edge of ``fabric_clk`` that ends that
first data-phase cycle. An access whose address phase is in the first fabric
cycle after ``fabric_rst_n`` is released is taken one fabric cycle later than
this, with up to one wait state more than section 5.1 gives. In silicon a
first core edge inside the setup window of the request synchronizer can delay
E by one cycle.

Between two bridged accesses the handshake returns to zero and the next
request crosses, which takes 6 core cycles and 4 fabric cycles besides the
wait for a clock edge at each of its four crossings. Two bridged accesses are
therefore taken at least 14 core cycles apart at a 12.5 ns core period and at
least 15 at 10 ns, for every phase of the two clocks and a fabric period
within 2% of 20 ns.

A write that sets ``ENABLE`` while it is clear starts a stream, and one that
clears it while it is set stops the stream. A write that leaves ``ENABLE``
unchanged does not reach the pipeline. ``DEAD_TIME`` and ``AVERAGE_SHIFT``
are passed to the pipeline by a start alone, so every symbol is processed
with the values written by the start of its stream. Written at any other
time, they take effect at the next start.

A beat on the ports in cycle c is taken when the demapper is enabled in cycle
c + 1. The first beat that a started stream can take is therefore the one on
the ports in cycle E - 1, and the last beat of a stopped stream is the one in
cycle E - 2. In the tables below, cycle a is the cycle in which a symbol's
fifth beat is on the ports, as in section 3.1 of the block specification.

6.2 Start
---------

At a start every stage discards what it still holds of the previous stream,
so that no symbol, regime, row, metric, survivor word or decision of that
stream is used from cycle E on. The effect at each stage is given in the
following table.

==========================  ===================================================
Stage                       Start taking effect in cycle E
==========================  ===================================================
Framing                     Framing, dropped-beat count and slots -2 and -1
                            are cleared before the beat of cycle E - 1 is
                            taken, so that beat is an extra beat unless it
                            carries a marker.
Flux estimator              Accumulators and averages are cleared at the end
                            of E, and ``FLUX`` reads zero until the first
                            regime of the new stream is formed. A symbol with
                            a of E - 4 or later forms no regime, and ``LINK``
                            keeps the last regime formed before E.
Kernel fetch                Fetches in progress are discarded, and the table
                            port is not taken for a symbol with a of E - 5 or
                            later.
Correlator                  Held symbols, rows and metrics are discarded.
Trellis                     Metrics and states in progress are discarded, and
                            the survivor word of a symbol with a of E - 23 or
                            later is not written. The first symbol of the new
                            stream starts from zero path metrics, with no
                            predecessor (block specification, section 2.5).
Traceback                   Symbol index, ring address and undecided symbols
                            restart at zero, and no trigger is evaluated in
                            E. A block committed or dropped in E - 1 or
                            earlier is kept and counted. A traceback that has
                            not committed its block by then is abandoned, and
                            none of its decisions is sent.
FIFO and link               Kept with the credits. Decisions already in the
                            FIFO are sent in order.
Status                      ``STATUS.ENABLED`` rises and ``STATUS.FLUSHED``
                            falls in E, which closes the survivor window.
==========================  ===================================================

A block is committed in the cycle after its last survivor read, and its
decisions are in the FIFO from the next cycle (block specification, section
3.1). Because a start takes effect at least 14 cycles after the stop before
it, the symbols of the previous stream then have a of E - 16 or earlier, and
only the trellis, the traceback and the FIFO can still hold them.

6.3 Stop
--------

A stop ends the intake and lets every symbol already taken finish. The
effect at each stage is given in the following table.

==========================  ===================================================
Stage                       Stop taking effect in cycle E
==========================  ===================================================
Framing                     Beats from cycle E - 1 on are ignored. The held
                            beats of a symbol in progress are dropped without
                            a framing fault or a count.
Flux estimator to trellis   Unchanged. Every symbol taken goes on with the
                            stream's own ``DEAD_TIME`` and ``AVERAGE_SHIFT``,
                            on the schedule of section 3.1 of the block
                            specification.
Traceback                   Block and age triggers go on. The flush trigger
                            holds from cycle a + 25 of the last symbol taken,
                            when every symbol is stored.
FIFO and link               Unchanged.
Status                      ``STATUS.ENABLED`` falls in E.
==========================  ===================================================

``STATUS.FLUSHED`` reads 1 in every cycle in which the demapper is disabled,
every symbol taken is stored, none is undecided and the traceback engine is
idle. It therefore rises in E when nothing is left to decide, and otherwise
in the cycle after the last block is committed or dropped.
