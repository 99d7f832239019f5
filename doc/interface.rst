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
``core_clk``        in     --          south          core clock, 80 MHz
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

The survivor window is open only while ``STATUS.FLUSHED`` is 1. An access at
any other time gets an ERROR response and has no effect. Kernel table
accesses are allowed at any time, but a fetch between the two word writes of
a row sees the new word 0 with the old word 1, so tables are loaded while the
demapper is disabled.

4. Registers
============

The registers are in the core domain and are reset by ``core_rst_n``. Offsets
not listed in the table read as zero and ignore writes.

======  ========================  ======  =======  ===============================================
Offset  Register                  Access  Reset    Description
======  ========================  ======  =======  ===============================================
0x00    ``CTRL``                  RW      0x40000  [0] ENABLE, [13:8] DEAD_TIME D in slots,
                                                   [18:16] AVERAGE_SHIFT k
0x04    ``STATUS``                RO/W1C  0x2      [0] ENABLED, [1] FLUSHED (RO); [8]
                                                   SHORT_SYMBOL, [9] EXTRA_BEAT, [10]
                                                   CREDIT_OVERFLOW, [11] BLOCK_DROPPED (sticky,
                                                   write 1 to clear)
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
register, table or survivor word       wait states while the bridge carries the access to the
                                       core, then OKAY with read data, or a two-cycle ERROR if
                                       the core refuses it (survivor window closed)
=====================================  ===========================================================

A two-cycle ERROR has ``ahb_hresp`` high in both cycles and
``ahb_hreadyout`` low in the first. Read data are valid in the cycle in which
``ahb_hreadyout`` is high and ``ahb_hresp`` is low. Write data are taken from
``ahb_hwdata`` in the first data-phase cycle.

5.2 Shared resources
--------------------

Where requests can meet on one address or resource, the outcome is as given
in the table below.

==========================================  ===================================================
Requests                                    Outcome
==========================================  ===================================================
fetch and host table access, same cycle     the fetch takes the port; the host access waits
                                            for the next free cycle
fetch and host write to the same row        the fetch reads the old row
survivor write, traceback read, memory      the write first, then the read; a memory test
test                                        access happens only while flushed, when neither
                                            of the others occurs
credit returned while a decision is sent    both counted
credit returned with 8 held                 count stays 8, ``CREDIT_OVERFLOW`` set
counter event and clearing write, same      the write wins; the event is not counted
cycle
sticky status event and its W1C write,      the event wins; the bit stays set
same cycle
``CTRL.ENABLE`` set before ``FLUSHED``      the undecided tail is discarded
==========================================  ===================================================

5.3 Resets during a bridge transfer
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
