=================================================
HESSITE-PPMD slot demapper: block specification
=================================================

1. Description
==============

The demapper ``ppm_demapper`` turns the slot binner's photon counts into one
32-ary PPM symbol decision every five core cycles. It correlates each symbol's
slot counts with a jitter kernel chosen by the measured signal and background
flux, corrects intersymbol blocking by detector dead time in a fully connected
trellis, and sends each decision with an erasure flag and a 3-bit margin to the
decoder over a credit link. A 32-bit AHB-Lite slave on the fabric clock gives
the host the kernel tables, the control registers and a memory-test window.

The block is flat, on sky130hd, with six ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros. From release 1.5 the same netlist is laid out in two outlines, the
east-west block of releases 1.0 to 1.4 (3:2, long east-west) and the
north-south derivative ``ppm_demapper_ns`` (2:3, long north-south, section
14). Both keep the cell name ``ppm_demapper``, and a chip takes one of the
two. Sections 7.3, 7.4, 8 and 9 describe the east-west block. The main
figures of both are given in the following table.

=============================  ===================================================
Item                           Value
=============================  ===================================================
Core clock ``core_clk``        100 MHz (10.0 ns), synchronous with binner and decoder
Fabric clock ``fabric_clk``    50 MHz (20 ns), asynchronous to the core clock
Symbol                         40 slots: data slots 0 to 31, guard slots 32 to 39
Throughput                     one symbol every 5 core cycles (20 Msymbol/s)
Latency                        at most 400 core cycles, last slot to decision
Trellis states                 ``TRELLIS_STATES`` = 8 (4 accepted)
Traceback                      depth 32, block length 16
Standard cells                 30,506 planned (section 9.5)
=============================  ===================================================

2. Function
===========

All arithmetic in this section is exact and is what the reference model
computes. Counts are unsigned 4-bit values. ``c[i]`` is the count of slot
``i`` of the current symbol.

2.1 Framing
-----------

A beat is one cycle with ``slot_valid`` high. It carries eight counts, slot
``8b + i`` of beat ``b`` in ``slot_counts[4i+3:4i]``. Beats 0 to 3 carry the
data slots and beat 4 the guard slots. Beats are taken only while the demapper
is enabled (``CTRL.ENABLE``, section 2.8) and the core is out of reset.

A beat with ``slot_first`` high is beat 0 of a new symbol. A symbol is
complete with its fifth beat, and only complete symbols go on to the flux
estimator, the correlator and the trellis. The framing faults are handled as
follows.

=======================  ======================================  ===============================
Fault                    Condition                               Action
=======================  ======================================  ===============================
Short symbol             marker while 1 to 4 beats are held      held beats dropped, one short
                                                                 symbol counted
Extra beat               beat without marker and no symbol       beat dropped and counted
                         in progress (after a fifth beat, or
                         after enable before the first marker)
=======================  ======================================  ===============================

Each fault also sets a sticky status bit. A marker held high makes every beat
a new symbol, so each beat ends a one-beat short symbol, and nothing reaches
the fetch.

The dropped-beat count ``d`` of a symbol is the number of beats dropped since
the previous complete symbol (since enable, for the first symbol), saturated
at 7. It enters the blocking rule (2.5).

Slots -2 and -1 of a symbol are the counts of slots 6 and 7 (bits 27:24 and
31:28) of the last beat taken before its beat 0, whether that beat belonged to
a complete symbol or was dropped. They are zero for the first beat after
enable.

2.2 Flux and regime
-------------------

Each complete symbol gives a background count ``B`` and a signal count ``S``.
Guard slots 34 to 37 receive no kernel spill from any pulse, so they alone
measure background, and the 32 data slots hold 8 times their background.

.. code-block:: text

   B = c[34] + c[35] + c[36] + c[37]                     0 .. 60
   S = max(0, c[0] + ... + c[31] - 8 * B)                0 .. 480

Both are averaged by a first-order filter of time constant ``2^k`` symbols,
with ``k`` = ``CTRL.AVERAGE_SHIFT`` (0 to 7). The accumulators are cleared at
enable and updated with each complete symbol, before that symbol's regime is
formed:

.. code-block:: text

   acc_s = acc_s - (acc_s >> k) + 128 * S                23 bits
   acc_b = acc_b - (acc_b >> k) + 128 * B                20 bits
   signal     = acc_s >> k                               16 bits, 1/128 photon per symbol
   background = acc_b >> k                               13 bits, 1/512 photon per slot

For a constant input the accumulator settles where ``acc >> k`` equals the
input, so the averages carry no bias from the truncation.

The regime is ``{signal_level[4:0], background_level[3:0]}``. The signal level
uses two steps an octave, on ``v = signal >> 2``; the background level uses one
step an octave, on ``background``. ``bits(x)`` is the index of the highest set
bit plus one, and 0 for ``x = 0``.

.. code-block:: text

   signal_level     = 0                                  if v = 0
                    = 2 * (bits(v) - 1) + m + 1          otherwise, 1 .. 28
                      with m = v[bits(v) - 2], or 0 when bits(v) = 1
   background_level = bits(background)                   0 .. 13

The regime's most significant bit selects the kernel bank, so bank 1 holds
the regimes of signal level 16 and above.

2.3 Kernel table row
--------------------

Each regime has a 64-bit row of two words. The host writes it by the address
map of section 4.

========  =========  ======================================================
Word      Bits       Field
========  =========  ======================================================
0         7:0        tap ``w[-2]``
0         15:8       tap ``w[-1]``
0         23:16      tap ``w[0]``
0         31:24      tap ``w[1]``
1         7:0        tap ``w[2]``
1         19:8       blocking penalty ``P``, 12 bits
1         31:20      erasure threshold ``E``, 12 bits
========  =========  ======================================================

Taps and fields are unsigned.

2.4 Branch metrics
------------------

With the symbol's own row, the branch metric of candidate pulse position ``p``
is

.. code-block:: text

   BM[p] = w[-2] c[p-2] + w[-1] c[p-1] + w[0] c[p] + w[1] c[p+1] + w[2] c[p+2]

for ``p`` = 0 to 31, over slots -2 to 33. BM is unsigned, at most 19,125, and
is held in 15 bits.

2.5 Trellis
-----------

A state ``s`` is a group of ``G = 32 / TRELLIS_STATES`` consecutive pulse
positions, ``G*s`` to ``G*s + G - 1``, so the group index is the upper bits of
the position and the offset ``o`` the lower ``log2(G)`` bits. The trellis is
fully connected.

**Blocking.** Each state ``s`` holds the last pulse of its survivor,
``q_s = G*s + o_s``. With dead time ``D`` (``CTRL.DEAD_TIME``, 0 to 63 slots)
and dropped-beat count ``d`` of the new symbol, candidate ``p`` of the new
symbol is blocked after state ``s`` when

.. code-block:: text

   p + 40 + 8*d - q_s <= D

The blocked positions of group ``g`` are then its first ``k`` positions, with

.. code-block:: text

   k(s, g) = min(G, max(0, D - 40 - 8*d + q_s - G*g + 1))

The first symbol after enable has no predecessor, and nothing is blocked for
it (``k`` = 0).

**Group values.** For each group ``g`` and each ``k`` = 0 to ``G``, the
candidate values are ``v_i = BM[G*g + i] - (i < k ? P : 0)`` for offsets
``i`` = 0 to ``G-1``, as signed numbers. The group value ``V[g][k]`` is the
largest ``v_i``, its offset ``O[g][k]`` is the lowest ``i`` that reaches it,
and its offset margin ``M[g][k]`` is ``V[g][k]`` less the largest ``v_i`` of
the other offsets (so 0 on a tie).

**Add-compare-select.** Path metrics ``PM[s]`` are 17-bit numbers modulo
``2^17``. All are zero before the first symbol after enable. For each new
state ``t`` the candidates are

.. code-block:: text

   C[t][s] = PM[s] + V[t][k(s, t)]         modulo 2^17, for every s

and ``a`` beats ``b`` when ``(a - b) mod 2^17`` lies in 1 to 65,535. The
chosen predecessor ``s*`` is the candidate that no other beats, the lowest
``s`` on a tie. The spread of the path metrics stays below 23,221, so this
order is transitive. Then

.. code-block:: text

   PM'[t]   = C[t][s*]
   o'_t     = O[t][k(s*, t)]                        the new offset of state t
   m_off[t] = M[t][k(s*, t)]                        offset margin of this symbol at t
   m_pred[t]= min over s != s* of (C[t][s*] - C[t][s]) mod 2^17

**Margin code.** A raw margin ``m`` is coded against an erasure threshold
``E`` as

.. code-block:: text

   Q(m, E) = 0                              if m < E
           = min(7, 1 + ((m - E) >> 6))     otherwise

**Survivor byte.** At symbol ``n``, state ``t`` writes the byte
``{pred, offset, margin}``: ``s*`` (``log2(TRELLIS_STATES)`` bits), ``o'_t``
(``log2(G)`` bits) and ``Q(min(m_pred[t], m_off_prev[s*]), E_prev)``, where
``m_off_prev`` and ``E_prev`` are the offset margins and the threshold of
symbol ``n-1``. The margin therefore belongs to symbol ``n-1`` on this path.
The margin field of the first symbol after enable is 0.

**Newest symbol.** After each symbol the trellis also gives its best state,
the state whose ``PM'`` no other beats (lowest on a tie), and that symbol's
own margin code at that state, ``Q(m_off[best], E)``. The traceback uses the
second when it decides the newest symbol, which has no later byte.

The survivor bytes of a symbol form one 64-bit word at ring address
``n mod 256``: the first half of the states in ``u_states_low`` and the second
half in ``u_states_high``, state ``j`` of a half in byte ``j``. With 4 states
each half uses bytes 0 and 1 only, and bytes 2 and 3 are written 0.

2.6 Traceback
-------------

The traceback engine reads one survivor word in each cycle in which the
survivor port is not taken by a write. It starts at a symbol ``N`` in the best
state of ``N``, and at each step takes the byte of the current state: its
offset gives the symbol's position, and its predecessor field gives the state
one symbol earlier. The decided symbol is ``G * state + offset``. The margin of
a decided symbol ``n < N`` is the margin field of the byte read at ``n + 1``;
that of ``N`` is the newest-symbol margin held when the traceback started. The
erasure flag is set exactly when the margin code is 0.

Let ``u`` be the oldest undecided symbol, and ``N`` the newest stored one. A
traceback is triggered when the engine is idle and ``u`` is stored, by the
first of these that holds:

=========  ===============================================================
Trigger    Condition
=========  ===============================================================
Block      ``N >= u + 47``
Age        ``u`` is 270 or more cycles past its last slot
Flush      the demapper is disabled and no symbol is in the pipeline
=========  ===============================================================

Every trigger starts the same traceback. It starts at the newest stored
symbol ``N``, decides the ``L = min(16, N - u + 1)`` symbols ``u`` to
``u + L - 1``, and reads ``N - u + 1`` words. On the continuous stream the
block trigger comes first, with 32 symbols of lookahead for the last symbol
of the block. The age trigger decides only the oldest 16, so no symbol is
decided early for a gap that it did not wait through; later symbols wait for
their own trigger. Because a path traced from one symbol is unique, a flush
that decides its tail in chunks of 16 gives the same decisions as one
traceback over the whole tail.

The decisions come out newest first and are written to the output FIFO in
reverse order, so the FIFO acts as the LIFO and the block leaves oldest first.
When the FIFO has fewer than ``L`` free entries at the trigger, the block is
dropped whole without reading: its symbols count as decided, the block and its
``L`` decisions are counted, and ``STATUS.BLOCK_DROPPED`` is set. An entry is
free from the cycle in which its decision is on ``dec_valid``. The traceback
never waits for the output, so it never reads a ring entry after the entry has
been rewritten.

2.7 Decision link
-----------------

The output FIFO holds 32 decisions. The link starts with 8 credits after
``core_rst_n`` and sends one decision per cycle while it has a decision and a
credit, as a one-cycle ``dec_valid`` pulse. Each cycle with ``dec_credit``
high returns one credit. A credit on ``dec_credit`` in cycle c is counted at
the end of c + 1, together with a decision whose ``dec_valid`` is in c + 2,
and the first decision that it allows has ``dec_valid`` in c + 3. The count
saturates at 8, and a credit returned at 8 sets ``STATUS.CREDIT_OVERFLOW``. A
credit returned in the cycle in which a decision is sent is counted as well.

2.8 Enable, disable and flush
-----------------------------

Setting ``CTRL.ENABLE`` starts a new stream: every stage discards what it
still holds of the previous stream, framing, slots -2 and -1, dropped-beat
count, flux accumulators, path metrics, symbol index, ring address and
traceback state are cleared, and ``STATUS.FLUSHED`` falls. The stream takes
``CTRL.DEAD_TIME`` and ``CTRL.AVERAGE_SHIFT`` from this write and keeps them
to its end, since a write of these fields at any other time applies from the
next start. The output FIFO, the credits and the counters are kept. Clearing
``CTRL.ENABLE`` stops the intake: a symbol in progress is abandoned without a
framing fault, symbols already complete pass through the pipeline, and flush
tracebacks then decide every stored symbol. ``STATUS.FLUSHED`` rises when the
last of them has been written to the FIFO or dropped. Setting
``CTRL.ENABLE`` again before that discards the undecided tail, and only the
blocks already committed to the FIFO are sent. The cycle of each effect is
given in section 6 of the interface document.

3. Pipeline and latency
=======================

3.1 Schedule
------------

Cycle ``a`` is the cycle in which a symbol's fifth beat is on the input
ports. The schedule below is fixed, so that the traceback triggers of 2.6,
which depend on cycle counts, are exact.

==========  =====================================================================
Cycle       Event
==========  =====================================================================
a           fifth beat on the ports
a + 2       ``symbol_valid``: the complete symbol leaves the slot input
a + 5       ``regime_valid``: regime formed
a + 6       fetch address on the kernel SRAM pins (table port taken)
a + 9       ``row_valid``: row registered after the bank multiplexer
a + 15      ``metrics_valid``: 32 branch metrics
a + 24      survivor word on the survivor SRAM pins (survivor port taken)
==========  =====================================================================

A symbol is stored from cycle ``a + 25`` on. In cycle ``t`` a symbol's age is
``t - a``. A trigger evaluated in cycle ``t`` uses the symbols stored in that
cycle; the traceback's reads take the survivor port in the free cycles from
``t + 1`` on, one word each. A write in the same cycle takes the port and
delays the read by one cycle. The engine is busy from ``t`` to one cycle
after its last read, and can trigger again in the cycle after that. Its
decisions are in the FIFO from that cycle on. A dropped block leaves the
engine idle in the next cycle.

3.2 Latency
-----------

The worst latency on the continuous stream is that of the first symbol of a
block, derived in the table below in core cycles.

=============================================  =======
Step                                           Cycles
=============================================  =======
47 later symbols arrive                        235
pipeline to the survivor write, and storage    25
48 reads with up to 12 write stalls            60
last read data, FIFO and ``dec_valid``         3
Total, against the limit of 400                323
=============================================  =======

With gaps, the age trigger bounds it: 270 cycles, plus up to 62 for a
traceback already running, plus 59 for 47 reads with their stalls, plus 3,
which is 394 cycles. Both assume that the decoder returns credits.

4. Memories and the rebank
==========================

The kernel tables fill four 256x32 macros, split into two banks by the
regime's most significant bit, and the survivors fill two, as listed in the
table below. Only port 0 of each macro is used; port 1 is tied off.

====================================  ============================================  =================
Instance                              Contents                                      Address
====================================  ============================================  =================
``u_kernel_fetch.u_bank0_low``        word 0 of regimes 0 to 255                    ``regime[7:0]``
``u_kernel_fetch.u_bank0_high``       word 1 of regimes 0 to 255                    ``regime[7:0]``
``u_kernel_fetch.u_bank1_low``        word 0 of regimes 256 to 511                  ``regime[7:0]``
``u_kernel_fetch.u_bank1_high``       word 1 of regimes 256 to 511                  ``regime[7:0]``
``u_survivor_memory.u_states_low``    survivor bytes of the first half of states    symbol mod 256
``u_survivor_memory.u_states_high``   survivor bytes of the second half of states   symbol mod 256
====================================  ============================================  =================

A fetch reads both words of the selected bank and leaves the other bank
deselected. The macro gives read data after the falling edge, so the data are
registered at the next rising edge and the bank multiplexer sits between
registers. Host table accesses use the table port in cycles that the fetch
does not take, at least four in five. The host address map is the one of the
withdrawn single-bank tables, so firmware is unchanged (section 3 of the
interface document).

The memory list is written by script from the installed kit with the
withdrawn 512x32 shape removed, and synthesis reads only the listed macros, so
an instance of that shape fails synthesis.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks are asynchronous. Their periods and uncertainties by mode are
given in the following table.

==============  ===========  ============  =================  ================
Clock           func period  shift period  setup uncertainty  hold uncertainty
==============  ===========  ============  =================  ================
``core_clk``    10.0 ns      40 ns         0.4 ns             0.05 ns
``fabric_clk``  20 ns        40 ns         0.6 ns             0.05 ns
==============  ===========  ============  =================  ================

Releases 1.0 to 1.3 ran the core clock at 12.5 ns in functional mode. The
longest period of the sign-off limits stays 12.5 ns, and the configuration
holds the 100 MHz grade as a goal (section 13).

5.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and released
synchronously to its clock by the chip. The block uses each directly, so a
beat or a transfer in the first cycle after the reset ends is taken.

The logic that drives SRAM pins (fetch and survivor port registers, host
request flags and the core side of the bridge) takes a copy of ``core_rst_n``
that is asserted and released at ``core_clk`` edges, two cycles late, so every
SRAM pin changes only at a clock edge. The registers that feed the kernel
table port take the same copy: the regime and its valid flag in the flux
estimator, and the start flag. Every register in the fan-in of the D input of
a kernel-table pin register, or of the enable of its clock gate, is therefore
cleared at a clock edge or has no reset, so none of these inputs changes
between edges when ``core_rst_n`` asserts, and a host table write is done
whole or not at all. The survivor port takes the trellis's writes and the
traceback's reads, whose triggers also read ``CTRL.ENABLE``, the slot input's
symbol flag and the FIFO's free count, from registers that ``core_rst_n``
clears at once, so a core reset between edges can write one survivor word of
the stream that it abandons at another ring address or with other bytes. A
stream writes each ring word before it reads it, and a memory-test access
happens only while the demapper is flushed, when neither drives the port, so
no host word and no word of a later stream is affected.

Each side of the bridge sees the other side's reset through a reset
synchronizer that asserts at once and releases after two of its own clock
edges. The constraints bound each reset port to the other domain's
synchronizer to 12.5 ns from the source clock's edge. A reset is held for at
least 320 ns (below), so only its release is timed, and the bound keeps the
release at a synchronizer well inside one period of the slower clock in its
path (20 ns of ``fabric_clk``, less its 0.6 ns uncertainty), so that the
synchronizer releases within three cycles of that clock after the port, which
the 320 ns length covers many times. The bound follows from the reset's length
and the fabric period, not from the core period, and stays 12.5 ns at the 10
ns core clock. The layout drives both synchronizers from a buffer of their own
on the reset port. At the end of the core reset's own buffer tree the path
took 3.9 ns in 14 buffers and kept 0.195 ns at ss in release 1.0, and on the
port buffer's net it would share the delay cells that hold repair adds for the
removal of the port's own domain. From release 1.4 on, ``core_rst_n`` reaches
its reset pins (5,012 from release 1.8) through a buffer tree of its own
(section 13.4), since its release has about 3.1 ns at ss after the 6.2 ns
input budget at the 10 ns clock. The effect of each reset alone is given
below.

===================  =================================================================
Reset                Effect
===================  =================================================================
``core_rst_n``       Clears the whole core domain: framing, pipeline, trellis,
                     traceback, FIFO, credits (back to 8), configuration and counters.
                     Slot beats are ignored and no decision or credit is exchanged.
                     The AHB slave answers every transfer with an ERROR response and
                     abandons a waiting one the same way. The kernel tables and the
                     survivor memory are not reset and keep their contents.
``fabric_rst_n``     Clears the AHB slave and the fabric side of the bridge. A host
                     access that the core has already taken completes in the core;
                     one that it has not taken is never performed. The core ignores
                     the bridge until it has seen the request low.
===================  =================================================================

The bridge's address, direction, write-data and read-data registers have no
reset and load only when a transfer or a response starts, so a reset on either
side can never present a mixed address or data word to the other.

Minimum reset lengths follow from the longest handshake that each reset must
clear, which is one bridge transfer of up to six fabric cycles and eight core
cycles. Both resets must be held low for at least 16 cycles of the slower clock
in their path, 16 ``fabric_clk`` cycles (320 ns), which also covers 16
``core_clk`` cycles.

5.3 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and the resets are held inactive; ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` forces every SRAM chip select inactive and
opens every clock gate. Full scan uses ``sky130_fd_sc_hd__sdfrtp`` flops in 8
chains, 7 on ``core_clk`` and 1 on ``fabric_clk``, so no chain crosses clocks.
No chain ends on a synchronizer's first stage. Every register bank with an
enable is clocked through a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``).

From release 1.3 each SRAM clock pin also passes a ``clock_gate`` of its
own, enabled by the macro's registered chip select (section 12.2).
``scan_en`` opens these gates as it opens every other, so in ``shift`` mode
each macro takes every clock edge with its chip select held inactive, as in
release 1.2.

6. Unit interfaces
==================

Units are listed in data-flow order in the following table. All run on
``core_clk`` except the AHB slave and the fabric side of the bridge. Single
cycle pulses are marked as events.

===================  ========================================================================
Unit                 Interface
===================  ========================================================================
slot_input           ``symbol_valid`` event in cycle a+2 with ``symbol_slots`` (slot ``i`` of
                     -2 to 39 in bits ``4(i+2)+3 : 4(i+2)``) and ``symbol_dropped`` (d);
                     ``short_event``, ``extra_event``
flux_estimator       ``regime_valid`` event in cycle a+5 with ``regime``; averages for status
kernel_fetch         ``row_valid`` event in cycle a+9 with ``row`` = {word 1, word 0}; host
                     table port: ``table_request`` held until the ``table_done`` event,
                     ``table_address`` = {row, word}, read data with ``table_done``
correlator           ``metrics_valid`` event in cycle a+15 with ``branch_metrics`` (BM[p] in
                     bits ``15p+14 : 15p``), the row's ``P`` and ``E``, and d; reads
                     ``row`` from the fetch's port in cycles a+9 to a+13, since the
                     fetch loads the next row at the end of a+13 at the earliest
trellis              ``survivor_write`` event in cycle a+23 with the two survivor words,
                     which are on the SRAM pins in a+24; ``newest_state`` and
                     ``newest_margin`` change at the end of a+24
survivor_memory      port registers load at the end of the cycle before the port cycle.
                     A write has the port; a ``read_request`` in cycle r-1 without a
                     write puts the read on the pins in cycle r, and its data are on
                     ``read_low``/``read_high`` (unregistered) in cycle r+1; host test
                     access only while neither is present
traceback            triggers and reads; writes decisions into the FIFO by offset and
                     commits the block; ``flushed``; ``block_dropped`` event with its count
decision_link        32-entry FIFO, credits, ``dec_*`` registers
control_registers    registers of the interface document; routes host accesses
host_bridge          four-phase request and acknowledge between the clocks
ahb_slave            AHB-Lite protocol on ``fabric_clk``
===================  ========================================================================

7. Implementation notes
=======================

7.1 Trellis
-----------

The trellis shares one add-compare-select unit between the two halves of the
target states, one cycle apart, which closes the recursion for both halves
inside the five cycles of a symbol and takes about 15,000 fewer cells than a
unit for every state. Each state's blocking is reduced to one boundary,
``D - 39 - 8d + q_s`` clamped to 0 to 32, from which the ``k`` of every group
follows. Offset margins are held as their 3-bit codes against the symbol's own
threshold, and the survivor margin is taken as the smaller code, which is the
code of the smaller margin because the code is monotonic.

The recursion runs through a state's offset, boundary, candidate terms,
compares and select, since the new offset sets the last pulse ``q_s`` of
the next symbol's boundary. From release 1.4 on, ``D - 39 - 8d`` and every
term that does not depend on ``q_s`` (the group values, offsets and margins
for every ``k``, the penalty terms) are formed ahead of the loop, so that
the boundary is a 7-bit add and clamp at the head of the candidate-term
stage. The schedule of a symbol's cycles after ``metrics_valid`` in cycle
``m`` is given below. Half A of the target states runs a cycle ahead of
half B.

=============  =============================================================
Cycle          Work
=============  =============================================================
m              lower metric compares, from the ports
m+1            upper compares, half A's group values, ``D - 39 - 8d``
m+2, m+3       boundary from the fresh offsets, loss lookup and candidate
               terms (A, then B)
m+3, m+4       compares down to two finalists
m+4, m+5       select: path metric, predecessor, margin code
m+5, m+6       offset lookup, which the split of the long stage freed
m+6            survivor bytes
m+5 to m+8     best state, one compare round a cycle
=============  =============================================================

The shared add-compare-select stays, and the unit's outputs change in the
same cycles as in release 1.3. A blocked winner always holds the largest
metric, so its loss is exactly ``P``, and one loss bank serves both halves.
No cycle of the trellis holds more than 7.5 ns of logic at ss in a
synthesis of the unit alone.

7.2 Traceback
-------------

The arrival cycle of every undecided symbol is held in a ring of 64
timestamps of 9 bits. The span from the oldest undecided symbol to the newest
arrival reaches 65 on the continuous stream while a block traceback runs, but
the entries rewritten then belong to the block that is being decided, whose
ages are no longer read.

7.3 Clock trees
---------------

In the east-west block both trees are built by script from their pins in
gap G2, ``core_clk`` from the south edge and ``fabric_clk`` from the north
edge (section 14.6 gives the derivative's). Every local group of
registers (at most 10 within 60 um) gets a ``clkbuf_4`` leaf, whether its
registers are gated or free. A clock gate stands at level 0, where a
level-0 buffer would stand, and drives the leaves of its own registers. It
is copied once for each region of at most 4 leaves within 100 um, because a
gate's delay grows with its load much faster than a clock buffer's.
Level-0 buffers drive the leaves of free registers and the SRAM clock
gates, at most 12 within 250 um. A gated and a free register therefore pass
the same stages, a gate or a level-0 buffer and then a ``clkbuf_4``. The
gate of an SRAM (``sdlclkp_2``, section 5.3) drives the macro's clock pin in
place of a leaf. Gates and level-0 buffers are sized by the leaves that
they drive, as given in the following table.

=========================  ==============  ================
Leaves driven              Gate            Level-0 buffer
=========================  ==============  ================
1, within 40 um            ``sdlclkp_1``   ``clkbuf_4``
2, within 60 um            ``sdlclkp_2``   ``clkbuf_8``
up to 4, within 100 um     ``sdlclkp_4``   ``clkbuf_8``
up to 4, within 120 um     --              ``clkbuf_8``
up to 12, within 250 um    --              ``clkbuf_16``
=========================  ==============  ================

Level 1 is split over the whole core into groups of equal count, at most
20, because level-1 buffers of a few sinks each ran up to 0.3 ns early and
set the spread of the port registers. Level 2 takes at most 6 within
1,200 um. Levels 1 and 2 are ``clkbuf_16``. Each top buffer of
``core_clk`` gets a root of its own beside the pin, which drives its trunk.
The top level of ``fabric_clk`` is its gates and level-0 buffer near the
pin, and each of its roots drives two of them, since eight roots crowded
the pin's tile and left it short of decap. One pin buffer drives the roots.
From release 1.4 on, every level-1 buffer of ``core_clk`` has a delay cell
ahead of it (``clkbuf_1``, ``clkbuf_2``, ``clkbuf_4`` or a
``clkdlybuf4s15``, ``s18``, ``s25`` or ``s50``) and one of the masters
``buf_16``, ``buf_12`` or ``clkbuf_16``. The pair whose output comes
nearest a target is chosen by timing each pair in place, at the clock tree
on the placement estimate to 0.22 ns beyond the latest output as built, the
smallest step that a pair adds, and again on the routed layout to the mean
of the outputs, in a stage of its own that legalizes and reroutes what it
changed. The split buffer of the matched branches takes a delay cell that
moves it with the tree's mean. On the sign-off's parasitics of
``signoff-14`` the level-1 outputs fire within 93 ps of each other at ss
(2.256 to 2.349 ns), against 355 ps in release 1.3.

The insertion delay at the latest sink of each clock, measured on the
routed design in the ``signoff-14`` run (section 13), is given below.

==============  ========  ========  ========
Clock, mode     ss ns     tt ns     ff ns
==============  ========  ========  ========
core, func      3.28      1.77      1.17
core, shift     3.33      1.80      1.20
fabric, func    1.42      0.76      0.50
fabric, shift   1.47      0.79      0.52
==============  ========  ========  ========

The chip clocks the slot binner and the decoder at one insertion figure, so
the port registers of both links are built as two matched groups on
``core_clk``. The binner group holds every flop whose data input a
``slot_*`` port reaches through logic alone. The decoder group holds every
flop that drives a ``dec_*`` output and every flop whose data input
``dec_credit`` reaches. The tree script and the clock insertion check both find them by
tracing from the ports, and both fail on an empty group.

Each group is split into leaves of at most 4 registers within 40 um. Gated
registers get a copy of their own ``sdlclkp_4`` gate, and free registers a
``clkbuf_4``, which is 65 ps faster at ss and as fast at ff. A gate held open
by a tie cell would match the gated leaves exactly, but its latch has no
partner in the placed netlist and left the equivalence proof of the routed
netlist undecided. The leaves of a group share one head ``clkbuf_16``. A
split ``clkbuf_16`` on a root of its own stands midway between the two heads
and drives one branch to each. The branches have the same length and the
same number of ``clkbuf_16`` repeaters at the same spacing, as many as keep
every segment within 600 um (one on the present 895 um branches). From
the split to the leaves, both groups therefore see the same cells, loads and
wire lengths at every corner, and their depth equals that of the rest of the
tree. In release 1.3 every register of the binner group is gated
(section 12.2).

The two group means must lie within the tolerance below of each other, and
every register within it of its own group mean. Because the chip sees the
block through one figure, any such difference is skew on the binner or
decoder link that the chip cannot balance away and must carry in its own
uncertainty. At ss the tolerance is 100 ps, a quarter of the 0.4 ns setup
uncertainty of ``core_clk``. At tt and ff it is scaled by the tree's mean
insertion and rounded up to 10 ps. The tolerances and the figures measured
in functional mode in the ``signoff-14`` run are given below, with the
offset of each group mean from the mean of all ``core_clk`` registers.

======  =========  ===========  ============  ==========  ==========  ===============
Corner  Tolerance  Binner mean  Decoder mean  Difference  Largest     Offset from
        ps         ns           ns            ps          spread ps   tree mean ps
======  =========  ===========  ============  ==========  ==========  ===============
ss      100        3.016        2.961         55.7        60.9        -40, -96
tt      60         1.650        1.617         33.2        23.6        -17, -50
ff      40         1.088        1.065         22.8        16.3        -14, -37
======  =========  ===========  ============  ==========  ==========  ===============

The largest spread at ss is that of the decoder group. Its earliest
register lies 61 ps before the group mean, 39 ps inside the tolerance
(release 1.3: 95 ps). The chip balances the binner and the decoder at the
mean of both groups, 3.003, 1.642 and 1.082 ns at ss, tt and ff (release
1.3: 2.655, 1.452 and 0.957 ns).

7.4 Spare cells
---------------

Spare cells let a logic fix found after the base layers are frozen be made
in metal alone. They stand in groups, and each group holds the cells below
in one row, fixed, with a ``conb_1`` tie cell that holds the inputs of the
others. The flop's ``D``, ``SCD`` and ``SCE`` and every gate input are tied
low, and ``RESET_B`` is tied high. Every output of a spare not in use is
open. The cells of a group are named ``spare_N_ROLE``, so that every script
can find them. The kinds and their numbers are given in the following
table.

=============================  ======  =========  =====
Cell                           Role    Per group  Block
=============================  ======  =========  =====
``sky130_fd_sc_hd__sdfrtp_1``  flop    1          61
``sky130_fd_sc_hd__inv_2``     inv     2          122
``sky130_fd_sc_hd__nand2_2``   nand    1          61
``sky130_fd_sc_hd__nor2_2``    nor     1          61
``sky130_fd_sc_hd__mux2_2``    mux     1          61
``sky130_fd_sc_hd__xor2_2``    xor     1          61
``sky130_fd_sc_hd__buf_2``     buf     1          61
``sky130_fd_sc_hd__conb_1``    tie     1          61
=============================  ======  =========  =====

The gates are of size 2. A fix usually drives a net rewired across up to
the reach given below, which size 1 drives slowly at ss, while size 4
doubles area and leakage for loads that a spare rarely meets. The flop is
the ``sdfrtp_1`` of the scan chains, so it can take the place of any
register of the block.

The 549 spare cells are 1.8% of the 30,506 planned cells, inside the
planned 1 to 2%. That is one group for every 140 um square of logic, at
5,343 um2 of cells or 0.5 points of utilization, which the outline of
section 9.1 absorbs.

The groups are placed after global placement on a square grid of 140 um
centred on the core. A grid node whose square holds no register, as over a
macro, is left out. Each group takes the nearest free span of one row,
clear of taps, macros, halos and the port fences. A group may stand under
the soft blockages over the channel mouths, because the placer puts
registers up to 90 um deep in a mouth, which is more than the reach from
either end. Registers still move in the timing-driven placement, so every
row wide enough for a group is then held within 96.5 um of a group (the
reach less the sampling step), and groups are added where it is not. Every
register must lie within 100 um of the nearest cell of a group, measured
from the register's centre. The placed design of release 1.3 has 60 grid
groups and 1 added group, and its farthest register lies 96.1 um from a
group.

A spare flop takes the clock of most registers within 100 um of its
group, and at least two must be on ``fabric_clk``. If fewer are, the
groups nearest the centre of the ``fabric_clk`` registers take it. The
clock pin is joined to the port before the tree is built, so the flop gets
a ``clkbuf_4`` leaf like the other free registers. The placed design has 58
spare flops on ``core_clk`` and 3 on ``fabric_clk``, beside the AHB slave.

Spare flops stand on no scan chain until a fix takes one. On a chain a
spare would hold an unused bit in every pattern, and the chains keep their
lengths for every fix that takes no flop. A fix that takes a flop stitches
it into the chain that passes nearest, as the requirement of full scan asks,
which lengthens that chain by one (section 11.5). The gates and ties carry
``dont_touch``. The flops do not, because the clock tree builder stops on a
``dont_touch`` flop.

8. Floorplan
============

This section describes the east-west block, and section 14.3 the
derivative's floorplan. The six macros stand in two rows of three, flush
with the north and south core edges, with the logic in the channel between
the rows along the data flow from west to east. The placement of the
macros is given in the following table.

===================  ======  ======  ===========  ================================
Instance             Column  Row     Orientation  Control pins face
===================  ======  ======  ===========  ================================
``u_bank0_low``      west    north   MY           gap G1
``u_bank0_high``     middle  north   R0           gap G1
``u_states_low``     east    north   R0           gap G2
``u_bank1_low``      west    south   R180         gap G1
``u_bank1_high``     middle  south   MX           gap G1
``u_states_high``    east    south   MX           gap G2
===================  ======  ======  ===========  ================================

Every macro's bottom face, which holds port 0's data, mask and clock pins,
faces the channel. The four kernel macros share the regime address across
G1, so the bank multiplexer sits midway in the channel, and the survivor
macros stand beside the traceback. The outer columns keep 30 um from the core
edges for the tie-offs of port 1. Slot inputs are on the west edge, decisions
on the east edge, the AHB pins with ``fabric_clk`` and ``fabric_rst_n`` on the
north edge over G2, and ``core_clk``, ``core_rst_n`` and the test pins on the
south edge over G2. Signals use met1 to met4, and the power grid uses met4
straps (vertical) and met5 straps (horizontal) that cross the macros and join
their rings.

The slot and decision pins stand on met3 in one run each, 2.72 um (four
tracks) apart and centred on the channel between the macro rows, in bit
order from south to north: ``slot_counts[0]`` to ``slot_counts[31]``,
``slot_valid`` and ``slot_first`` on the west edge, and ``dec_symbol``,
``dec_margin``, ``dec_erasure``, ``dec_valid`` and ``dec_credit`` on the
east edge. During placement the slot input and decision link units are
fenced in regions 70 um wide at the two ends of the channel, 20 um in from
the core edge, because the placer otherwise put the decision link's
registers 1,600 um from their pins. The fences are taken off once the cells
are placed.

9. Sizes and margins
====================

9.1 Outline
-----------

Utilization is standard-cell area (logic, buffers, clock tree and taps, no
fill or decap) over the core area less the macros' area. The macro is 479.78
by 397.50 um, so the six take 1,144,275 um2. The first synthesis gave
317,820 um2 of cells and 33,202 um2 more once the flops are swapped for scan
flops. The first routed layout measured 46% of growth over that: taps (4%),
slew and fanout repair (12%), setup repair at placement (13%), and the clock
tree with its gate copies, hold repair and the routed repair rounds (17%).
The cells then take 512,492 um2, which at 45% needs 1,139,336 um2 beside the
macros. At 3:2 this gives the outline below, on 453 rows. Section 14.2
derives the derivative's outline by the same rule.

=================  ==============================
Item               Value
=================  ==============================
Core               1,853.34 x 1,232.16 um
Die                1,873.58 x 1,253.92 um
Die area           2,349,319 um2
Gaps               G1 117.76 um, G2 235.52 um
Netlist            first synthesis, 30,506 cells
=================  ==============================

The routed design measures 44.8% by this definition.

9.2 Stage budget
----------------

At the slow corner a stage has 10.0 ns, less 0.4 ns of uncertainty, about
0.8 ns of clock-to-output and 0.7 ns of setup of ``sdfrtp``, and 5% of
on-chip variation, which leaves about 7.5 ns of logic (about 10 ns at the
12.5 ns of releases 1.0 to 1.3).

The SRAM macros have a typical view only (``TT_1p8V_25C``). Their delays are
therefore scaled by the widest corner ratios of the kit's own cells, taken
from the standard-cell Liberty of the ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 corners at the transitions (0.00125 to 0.04 ns) and loads
(1.7 to 27.6 fF) of the SRAM pins' tables. Twelve drivers and registers are
measured (buffers, inverters, NAND and NOR gates and three flop types), and
the extreme ratios are given in the following table.

=============================  ==========  ===============================
Ratio                          Value       Cell and arc
=============================  ==========  ===============================
Slow to typical, largest       2.153       ``sdfrtp_1``, clock to output
Fast to typical, smallest      0.532       ``inv_4``, input to output
=============================  ==========  ===============================

The constraints derate every SRAM delay arc late by 2.16 and early by 0.53
at every corner, since the macro's own corner is unknown. The run-time view
of the macro scales its setup, hold, pulse-width and period checks by the
slow ratio, and a negative hold (the view gives -0.056 ns) is taken as 0
first, so that no check is smaller than the typical one scaled by the slow
ratio. The ratios are measured by script at every layout build, and a
project check fails the constraints if either derate lies inside them.

9.3 Traceback step
------------------

A survivor read is clocked at a rising edge, and the macro gives its data
after the falling edge. With the slow ratio the data leave the macro about
0.8 ns after the falling edge at its clock pin (0.38 ns in the view for the
loads at hand, 0.48 ns at the largest load). The byte select by the current
state then takes about 2 ns, and the state register keeps more than 2 ns of
slack at ss. The worst path of each SRAM class on the routed layout is given
in section 9.6.

9.4 Latency
-----------

The latency derivation is in section 3.2. With the age limit of 270 cycles
the worst case, with a traceback already running when the limit is reached,
is 394 cycles, 6 under the limit of 400.

9.5 Cell count
--------------

The architecture estimated about 36,000 standard cells. The first synthesis
at ``TRELLIS_STATES`` = 8, the nearest setting, gave 30,506 cells, 15% under
that estimate, because the trellis shares one add-compare-select unit
between the two halves of the states (section 7.1). The fully parallel
trellis alone takes about 34,000 cells. The planned size is therefore
30,506 cells, and the count script fails a synthesis that lies more than
10% off it, which leaves room for constraint and repair changes but not for
a lost or duplicated unit. The estimate and the planned size are given
below.

==================================  ==========
Figure                              Cells
==================================  ==========
Architecture estimate               36,000
Planned size (first synthesis)      30,506
Ceiling of the sign-off limits      72,000
==================================  ==========

9.6 SRAM paths
--------------

The worst setup path of each SRAM class on the routed design at ss, with
the derates of section 9.2, is given in the following table at the 12.5 ns
of release 1.3 and at the 10 ns of release 1.4 (``signoff-14``). The paths
are reported by ``make sram_paths``. The survivor read into the decision
FIFO, whose data are not registered, keeps 0.557 ns (endpoint table of
``runs/speed-1.4.rst``).

==========================================  ===========  ===========
Path class                                  1.3, ns      1.4, ns
==========================================  ===========  ===========
Kernel read to bank multiplexer register    3.634        2.329
Survivor read to traceback state            2.242        0.732
Host test read                              3.411        1.636
SRAM input setup                            8.361        5.722
Bank multiplexer register to row register   --           6.387
==========================================  ===========  ===========

9.7 Decoupling capacitance
--------------------------

The standard cells draw 16.92 mW at the typical corner in the release 1.0
power figures, 12.29 mW of it in the clock tree. The SRAMs are not counted,
since the macros carry their own array capacitance and their power is a
budget rather than a figure of the layout. At 1.80 V and 80 MHz the cells
take a charge of Q = P / (V f) = 117.5 pC per core cycle. All of it is
taken as drawn at the rising edge of the core clock. This is conservative,
because the clock tree and the registers' clock pins draw their charge
within about a nanosecond of the edge, but the logic draws its charge over
the cycle.

The droop allowed at an edge is 5% of 1.80 V (90 mV). Together with the 3%
budget for static drop, the supply then stays inside the 200 mV between the
nominal 1.80 V and the 1.60 V of the ss corner at which the block is timed.
The capacitance needed is C = Q / dV = 1,306 pF.

Part of it is already in the block. A net that holds its value in a cycle
has its load capacitance to the opposite rail placed between the rails
through its driver, and half of that capacitance is counted. The routed
release 1.0 design has 769.7 pF of net capacitance at the typical corner
(406.7 pF of wire and 363.0 pF of pins, on 48,644 nets). The switched
capacitance P / (V^2 f) is 65.3 pF, with the cells' internal power counted
as switched, which makes the credit smaller. The credit is therefore
0.5 x (769.7 - 65.3) = 352.2 pF, and the block needs 953 pF of decap. The
flow places 10% more. The figures of the derivation are given in the
following table.

==================================  ===============================
Figure                              Value
==================================  ===============================
Standard-cell power, tt             16.92 mW (clock tree 12.29 mW)
Charge per cycle Q                  117.5 pC
Allowed droop dV                    90 mV (5% of 1.80 V)
Capacitance needed Q / dV           1,306 pF
Net capacitance, tt                 769.7 pF
Switched capacitance                65.3 pF
Credit for held nets                352.2 pF
Decap target                        953 pF
Decap placed with margin            1,048 pF (10%)
Tile                                100 x 100 um
Tile floor                          0.4 of the tile's share of the
                                    target by row area (3.6 pF in
                                    a full tile)
li1 cover of a tile                 at most 55%
==================================  ===============================

Decap is placed after the last repair round, with the filler, and every
repair round removes decap with the filler first, so that its buffers find
free sites. Decap goes first to the tiles of 100 um over the standard-cell
rows with the most switching, estimated from the cells of the tile by kind
with the power densities of release 1.0 given in the following table, up
to each tile's share of the target.

============================  ==================
Cell kind                     Power density
============================  ==================
Clock buffers and gates       238.4 mW/mm2
Registers                     15.1 mW/mm2
Other logic                   8.0 mW/mm2
============================  ==================

A share by the tile's own switching cannot be met everywhere. The tiles
with the most clock buffers (x 400 to 500 um in the channel) would need up
to 24 pF each by that measure, and the li1 limit below leaves room for only
5 to 8 pF in them, so part of their charge is served through the grid by
the decap of the tiles around them. Every tile must therefore hold only a
floor of 40% of its share of the target by row area, so that no part of
the logic is left without decap. The floor was set so that the fullest
tile, at the north edge between the macro columns, still meets it under the
li1 limit. In release 1.1 the tile nearest its floor holds 1.09 times it.

The capacitance of a decap cell is the gate area of its two transistors in
the kit's SPICE netlist times the oxide capacitance of the device model
(``toxe`` of 4.148 nm for ``nfet_01v8``, or 8.325 fF/um2, and 4.230 nm for
``pfet_01v8_hvt``, or 8.163 fF/um2). The li1 cover is measured on the kit's
GDS inside the cell outline. An AC analysis in ngspice at 1 GHz with the
kit's typical models gives 2% to 7% less capacitance, which the 10% margin
covers. The cells are given in the following table.

=============  ========  ========  ======  ========  ==========  ==========
Cell           nfet um2  pfet um2  C fF    Area um2  li1 cover   ngspice fF
=============  ========  ========  ======  ========  ==========  ==========
``decap_3``    0.325     0.513     6.89    3.75      80.5%       6.77
``decap_4``    0.578     0.914     12.26   5.00      83.9%       11.77
``decap_6``    1.084     1.714     23.01   7.51      87.2%       21.73
``decap_8``    1.590     2.514     33.76   10.01     88.8%       31.71
``decap_12``   2.602     4.115     55.25   15.01     90.4%       51.65
=============  ========  ========  ======  ========  ==========  ==========

The kit's density deck (rule ``li1.pd.1d``) requires at least 40% of the
die to be clear of li1, so li1 may cover at most 60%. The deck measures the
whole die, with no window. Decap cells are 80% to 90% li1, against 6% for
the filler that they replace, and the standard-cell rows already carry 26%
li1 on average and up to 39% in a tile. The flow therefore holds the cover
of every 100 um tile of the rows under 55%, 5 points inside the ceiling,
so that the cover stays under the ceiling locally as well as over the die.
Each cell counts in the tile of its centre.

``make decap`` sums the decap capacitance of the routed DEF, with each
cell's capacitance computed from the kit as above, and fails under the
target, under a tile's floor, or over the li1 limit of a tile. It also
fails on a DEF that it cannot read or that holds no decap cell.

10. RTL freeze
==============

The RTL is frozen at the commit that carries this section, with the outline
of section 9.1. A later change to the RTL needs a reason from a report, a
review or a failing test. The RTL changes of release 1.3 (section 12) take
theirs from the power breakdown of release 1.2 by class, clock level and
unit, with the enable duty and load rate of every bank on the workload.

11. Release 1.2: ERASURE_SENT
=============================

11.1 Function
-------------

Release 1.2 adds ``STATUS.ERASURE_SENT``, bit 12, a sticky bit set by every
decision that leaves on the decision link with its erasure flag and cleared
by a write of 1, with the event winning over a clear in the same cycle, as
for bits 8 to 11 (interface document, sections 4 and 5.2). Nothing else
changes. The bit is added after the base layers of release 1.1 were frozen,
so it is made in metal alone on spare cells of the routed database of 1.1.

11.2 Method
-----------

At commit ``8225153`` the RTL, the bench, the model and the layout's
scripts stay at release 1.1, so that make rebuilds the routed database of
1.1. The change stands in ``eco/`` at that commit: patches of the RTL, the
model and the bench, which make applies to a copy under ``build/``, and the
ECO stages, which find every object by query on the rebuilt database.
The patched RTL is synthesized on its own, and that netlist is the
reference of the ECO netlist. The stages are listed below.

=================  ===========================================================
Stage              Work
=================  ===========================================================
connect            finds the taps and the spares, rewires them as the gate
                   map gives, and drops the wiring of every net that is new or
                   loses a pin
route              routes those nets, and a branch from each tapped net's
                   nearest wire to its new pins, on met1 to met3 in a scratch
                   database that holds every other net as special wiring
splice             copies the new wiring into the connected database
final              checks routing rules and antenna ratios, and fails on any
                   fault, then writes the database, DEF and netlist
placed             makes the same connections on the placed database of 1.1,
                   with the scan link of the routed one, for the proof
=================  ===========================================================

No repair runs in the stages, and the router's antenna cure is left out,
since both add cells. No cell is added, removed, moved or resized.

From release 1.3 the RTL change, the bench and the model of release 1.2
stand in ``rtl/``, ``tb/`` and ``model/``, and the ECO stages and the views
of 1.2 remain only at commit ``8225153``.

11.3 Logic
----------

The bit takes one spare flop, reset with the other sticky bits. Its next
state is ``event | (bit & ~clear)``, where the event is ``dec_valid`` and
``dec_erasure`` of the decision link's output registers, and the clear is
the STATUS select in the register window, the register write and write
data bit 12. The decode nets of STATUS are driven by size-1 gates, which
reach 0.65 ns of slew at ss with a branch of 90 um, so the design taps only
the and of the select with the window, from the inverter of the group
nearest to it (35 um of branch), and passes its copies on. The write
strobe is taken from its ``buf_6`` copy, and write data bit 12 from its
``buf_8`` copy.

Read data bit 12 leaves an ``o21ai`` whose A1 input is the pending table or
survivor read, so that its output is ``~((pending | A2) & B1)``. The STATUS
term ``bit & select & window`` holds A2 low, which adds the bit to read data
only where no table or survivor read is pending, and leaves the gate's weak
output as it was. An ``xor2`` with one input tied high serves as an
inverter where the flop's group has no inverter left.

11.4 Gate map
-------------

The gate map uses 17 spare gates and one spare flop in eight groups. It
creates 18 nets, routes 11 existing nets anew because they lose a pin
(nine spare tie nets, the read term ``_24716_`` and one scan link), and
taps 7 existing nets with a branch of new wire, 36 nets in all. Net names
are those of the rebuilt netlist of release 1.1, which the ECO's queries
find by function. The map is given in the following table.

=====================  ===============  ==================================================
Term                   Spare            Pins
=====================  ===============  ==================================================
event, inverted        ``spare_34``     nand: A ``dec_valid`` (``net80912``), B
                                        ``dec_erasure`` (``net77799``)
event repeaters        ``spare_33`` to  buf in each: ``erasure_sent_event_n_0`` to
                       ``spare_29``     ``erasure_sent_event_n_5``
event                  ``spare_42``     inv0: A ``erasure_sent_event_n_5``
write of data 12,      ``spare_42``     nand: A register write (``net61284``), B write
inverted                                data 12 (``net59226``)
clear                  ``spare_42``     nor: A ``erasure_sent_selected_n``, B
                                        ``erasure_sent_keep``
held bit               ``spare_42``     mux: S ``erasure_sent_clear``, A0 bit copy, A1 tied
                                        low
next state, inverted   ``spare_41``     nor: A ``erasure_sent_event``, B
                                        ``erasure_sent_held``
next state             ``spare_41``     inv1: A ``erasure_sent_next_n``, Y flop D
bit 12                 ``spare_41``     flop: D ``erasure_sent_next``, Q
                                        ``erasure_sent_state``, RESET_B ``net63365``,
                                        SCE ``net58420``, SCD from the chain
STATUS selected,       ``spare_41``     inv0: A select and window (``_24680_``)
inverted
STATUS selected        ``spare_41``     xor: A ``erasure_sent_selected_n``, B tied high
bit 12 copy            ``spare_41``     buf: A ``erasure_sent_state``
bit 12 read, inverted  ``spare_41``     nand: A ``erasure_sent_state``, B
                                        ``erasure_sent_selected``
read term              ``spare_41``     mux: S ``erasure_sent_read_n``, A1 ``_24716_``, A0
                                        tied low, X to A2 of the read data ``o21ai``
=====================  ===============  ==================================================

11.5 Wiring, layers and scan
----------------------------

The event runs about 900 um from the decision link to the STATUS registers
along the channel. A ``buf_2`` holds about 280 um of met3 within the 0.5 ns
slew limit at ss, and a long met3 run on a small gate breaks the antenna
ratio, which no diode may mend here, so the event is repeated in every
group along the way, no more than 250 um apart. The new wiring is on met1
to met3 with their contacts and vias. Every new contact onto a cell pin
brings its li1 pad inside the pin. Met4, met5, the grid and every cell stay
as in release 1.1, which the sign-off's frozen check holds.

The flop joins the chain link that it lengthens least, before
``u_control_registers.g_counter[2].value[14]``, on ``core_clk`` chain 3,
which grows from 739 to 740 flops. Chain nets with wire on met4 are passed
over, since met4 stays as it is.

11.6 Timing
-----------

The change is timed on the sign-off's parasitics, since the flow's
extraction reads about 0.18 ns below the sign-off's at ss. The new paths
and their slack are given in the release record. The event path has more
than 5 ns of setup slack at ss, and the shortest new hold path, the scan
link out of the flop, keeps over 0.2 ns at ff in shift mode.

12. Release 1.3: power
======================

12.1 Function
-------------

Release 1.3 is a new layout that draws less power on the workload, from
the RTL of release 1.2 with clock gates added, and holds every other
target of release 1.2. Nothing seen at the ports changes in any cycle
after reset. Every clock gate added to the RTL is enabled by the load
condition of its own registers, and an SRAM's gate by its registered
select, so every register takes the same values as in release 1.2.

The project check ``compare_outputs`` runs every bench run on the RTL of
release 1.2 (commit ``8225153`` with its RTL patch) and on the present RTL,
and compares every output in every cycle after reset, with no allowance.
In the ``signoff-13`` run (``make signoff`` at commit ``2eed807``) it
compared 1,525,491 cycles of both clocks over the 12 runs and found no
difference. Its bad-input test takes the gate off the ``dec_margin``
register, whose value then follows the FIFO between decisions, and the
check must fail on it.

The outline, macros, pins and pin order, power grid, layers, the 8 scan
chains, the spare groups and the decap target are those of release 1.2.

12.2 Method
-----------

The power of release 1.2 on the sign-off's workload was sorted by class,
clock level and unit, and the enable duty of every gate and the load rate
of every free register bank were measured on the same run. The changes
of the RTL and the clock tree below follow from these figures, and the
layout needed three more.

**SRAM clocks.** A macro's clock pin draws the same energy at every edge,
selected or not, and the six pins drew 9.29 mW. Each macro's ``clk0`` now
passes a clock gate of its own (``u_clock_gate`` in ``sram_256x32``),
enabled by the macro's registered chip select, which already leads the
access by one cycle. The gate takes the place of the macro's leaf buffer.
The kernel fetch selects only the bank of the regime's top bit, so the
selects have the duty on the workload given in the following table.

=======================================================  ===========
Macros                                                   Select duty
=======================================================  ===========
``u_kernel_fetch.u_bank1_low``, ``u_bank1_high``         0.0075
``u_kernel_fetch.u_bank0_low``, ``u_bank0_high``         0.0783
``u_survivor_memory.u_states_low``, ``u_states_high``    0.2835
=======================================================  ===========

**Clock tree.** Release 1.2 copied each gate for every local group of its
registers, 1,378 ``sdlclkp_4`` in all, and each copy's latch takes every
clock edge, enabled or not. The gates now stand at level 0 and drive a
``clkbuf_4`` leaf for each group of registers, and free registers pass a
level-0 buffer and a ``clkbuf_4`` in the same way (section 7.3). The
layout holds 674 gates (158 ``sdlclkp_1``, 213 ``sdlclkp_2`` and 303
``sdlclkp_4``), 1,439 leaves behind them, and 53 level-0 buffers where
release 1.2 had 151. The matched binner and decoder groups keep their
structure.

**Register enables.** The banks below take new data in one cycle of five
or fewer and now have a gate of their own. Each gate's enable is the
register's own load condition. The binner's valid is gated as well, so
that every register of the binner group sits behind a gate. The load
rates are those of release 1.2 on the workload.

==================================================  ====  =========  ================================
Bank                                                Bits  Load rate  Enable
==================================================  ====  =========  ================================
``u_slot_input.beat_counts``                        32    0.1593     ``slot_valid``
``u_slot_input.beat_first``                         1     0.1415     ``slot_valid``
``u_slot_input.beat_valid``                         1     0.0001     ``slot_valid`` or ``beat_valid``
``u_traceback.arrival_index``                       6     0.0708     start or ``symbol_valid``
``u_traceback.oldest``                              6     0.0044     start or advance
``u_traceback.pending``                             7     0.0752     start, store or advance
``u_traceback.dropped_count``, ``block_dropped``    6     0.0000     drop or ``block_dropped``
``u_decision_link.commit_pointer``                  5     0.0044     ``fifo_commit``
``u_decision_link.send_pointer``                    5     0.0708     send
``u_decision_link.fifo_free``                       6     0.0752     send or ``fifo_commit``
``u_decision_link.credits``                         4     0.0440     credit counted or send
==================================================  ====  =========  ================================

Banks of one or two bits stay free, because a gate's latch takes every
edge and costs 3.1 to 3.6 uW against 3.8 uW for a free flop at 80 MHz.
Three banks of three to five bits (``u_control_registers.sticky``,
``u_kernel_fetch.read_ready``, ``u_slot_input.dropped``) were not gated
either, which leaves about 25 uW.
``u_ahb_slave.ahb_hrdata`` (32 bits, load rate 0.0127) stays free too. The
bench samples it only in data phases, so a mutant of its enable would
survive the mutant check, which compares an output in every cycle.

**Layout.** While the cells are spread, the placement keeps free the strips
between the port fences and the west and east core edges (20 um) and
strips of 10 um along the north and south edges, because a correlator
register had moved into the west strip, beyond the 100 um reach of the
spare groups. The repair buffers that placement leaves on a reset port
share one port buffer. The decap stage takes a narrower decap where the
li1 limit of a tile turns a wide one away.

The power of release 1.2 and of the ``signoff-13`` run by class, from
``scripts/power_breakdown.py`` on the sign-off's power of each instance at
tt, is given in the following table. The SRAM budget is the fixed macro
power of the limits.

==================  ==============  ==============
Class               Release 1.2 mW  Release 1.3 mW
==================  ==============  ==============
SRAM budget         30.00           30.00
SRAM clock pins     9.29            1.21
Clock buffers       8.33            5.75
Clock gates         4.02            1.90
Registers           2.78            2.54
Logic               2.40            2.42
Total               56.81           43.82
==================  ==============  ==============

The change of the tree is not confined to level 0. Level 1 keeps its
``clkbuf_16`` and nearly its count, but it now drives the gates as well as
the level-0 buffers, so its power rose. The stages of the ``core_clk``
tree, with the gate leaves of both clocks, are given in the following
table.

=====================  =====  ======  =====  ======
Stage                  1.2    1.2     1.3    1.3
                       cells  mW      cells  mW
=====================  =====  ======  =====  ======
Pin buffer and roots   10     0.46    10     0.49
Level 2                8      0.48    8      0.49
Level 1                33     1.28    36     2.17
Level 0                147    4.94    52     0.91
Local leaves           134    0.70    113    0.58
Gate leaves            --     --      1,439  0.75
=====================  =====  ======  =====  ======

12.3 Timing and clocks
----------------------

The figures of the ``signoff-13`` run are given below beside those of
release 1.2, with the limits of the sign-off and of the project's checks.

=====================================  ==============  ==============  ===============
Figure                                 Release 1.2     Release 1.3     Limit
=====================================  ==============  ==============  ===============
Workload power, tt                     56.81 mW        43.82 mW        48.0 mW
Setup, func, ss                        +0.253 ns       +0.170 ns       0 or more
Recovery, func, ss                     +1.157 ns       +0.116 ns       0 or more
Hold, func, ff                         +0.130 ns       +0.137 ns       0 or more
Port-register spread, core, ss         0.334 ns        0.338 ns        0.5 ns
Clock slew at the registers, tt        128 ps          124 ps          150 ps
Latest core sink, shift, ss            2.81 ns         2.99 ns         3.5 ns
Binner and decoder groups apart, ss    35.7 ps         3.3 ps          100 ps
Static IR drop                         0.16%           0.13%           3%
Standard cells, synthesized            30,528          30,648          within 10% of 30,506
Utilization (section 9.1)              44.6%           43.9%           --
Mutants caught, all and control        27/30, 17/20    28/30, 17/20    85% and 70%
Scan chains                            7 x 739-740,    7 x 739-740,    --
                                       1 x 135         1 x 135
=====================================  ==============  ==============  ===============

Setup at func ss falls from +0.253 to +0.170 ns, on a path inside the
trellis (``u_trellis.stage[0]`` to ``u_trellis.penalty_beats[3][1]``), and
the worst late check is now the recovery of ``core_rst_n`` at a register
of the decision FIFO, +0.116 ns. Both keep the target. The setup path is
the one that set the figure of 1.2. It now launches behind a level-1
buffer that fires at 2.05 ns and captures behind the branch of the
earliest root, whose level-1 buffer fires at 1.58 ns, so about 0.2 ns of
its loss is skew of the upper tree, which the gates at level 0 no longer
absorb as the ``clkbuf_16`` of release 1.2 did. No cell was
downsized for power, and the uncertainties, derates and extraction are
those of release 1.2. The chain lengths are those of release 1.2, with
``STATUS.ERASURE_SENT`` now an RTL register on its chain and no spare flop
in use.

12.4 Goal
---------

The sign-off configuration holds the power on the workload at tt to
48.0 mW or less. The layout with the SRAM clock gates alone drew 48.85 mW, and the gates at
level 0 took it to 44.03 mW, so a layout that lost either saving would
fail the goal. The 4.2 mW above the 43.82 mW of ``signoff-13`` leaves room
for later layout changes, since the trial trees of this release drew 42.75
to 45.11 mW.

13. Release 1.4: 100 MHz
========================

13.1 Function
-------------

Release 1.4 is release 1.3 closed at a 10.0 ns core clock in functional
mode, as a drop-in for it: the same outline, macros, pins and pin order,
layers and grid, and the same function in every cycle. The RTL is re-timed
inside the schedule of section 3, so every output equals that of release
1.3 in every cycle after reset. ``compare_outputs`` runs every bench run on
the RTL of release 1.3 (commit ``08f172c``) and on the present RTL at the
bench's 12.5 ns and at 10 ns, since the core period sets the phases at
which the fabric crossing sees the core: at 10 ns every fabric edge falls
at one phase of the core clock, at 12.5 ns at five. In ``signoff-14`` it
compared 2,984,946 cycles over the 24 runs and found no difference.
``first_credit`` drives ``dec_credit`` in the first core cycle after each
of six core resets and compares every output with release 1.3, and
``trellis_compare`` and ``flux_compare`` compare those units with their
release 1.3 copies under random inputs, since the bench never drives the
losses and counts that two surviving mutants need. The workload run of the
sign-off's bench runs at 10 ns; the other runs keep the bench's 12.5 ns.

13.2 Constraints and goals
--------------------------

``constraints/func.sdc`` gives ``core_clk`` 10.0 ns, and ``design.json``
the same period and target. Uncertainties, derates, the SRAM derates, the
port budgets in nanoseconds, the extraction rules and the repair margins
are those of release 1.3, and shift mode is unchanged. Each crossing is
bounded by its receiving clock. The bridge's request and word into the core
synchronizers are bounded by one core period, now 10.0 ns. The crossings
into ``fabric_clk`` keep 12.5 ns, since that clock does not change, and the
two reset crossings keep the 12.5 ns that section 5.2 derives from the
reset's length and the fabric period. At 10 ns the ``fabric_rst_n``
crossing would fail by 0.34 ns only because its 9.0 ns fabric budget would
be counted against a core period.

The sign-off configuration holds ``period_ns`` at most 10.0 and
``power_mw`` at most 50.0 as goals. The locked limits keep 12.5 ns as the
longest period, so the earlier releases still compare with them.

13.3 Re-timing
--------------

On the routed layout of release 1.3 at 10 ns, 4,351 endpoints missed at
ss: 3,025 of them reset recovery, the rest in the trellis (945), the
correlator (312), the flux estimator, the traceback, the survivor read and
data gate, the decision link and the SRAM reset synchronizer's input
(``runs/speed-1.4.rst``, section 2). Each class was given its fix in the
RTL, as given below, before the layout depended on it.

=====================  ========================================================
Unit                   Change
=====================  ========================================================
trellis                the loop of section 7.1; copies of the stage flag drive
                       the wide compare selects; one loss bank for both halves;
                       the predecessor margin coded in the select; the best
                       state searched one round a cycle
correlator             each metric as two partial sums over the count's bit
                       pairs in its first cycle and their sum in the next; taps
                       read from the fetch's row port (section 6)
flux_estimator         the data slots summed in two halves; the average shift
                       taken from a copy loaded at start
traceback              next pending count, read pointer and age flag formed from
                       registers and selected at the end
survivor_memory        the data gate's enable free of the read arbitration; a
                       registered one-hot state select, the read data not
                       registered
decision_link          the free count takes the commit as a final select
kernel_fetch           none; the kernel read keeps 2.33 ns at 10 ns
=====================  ========================================================

The synthesized netlist holds 32,095 cells, 5.2% over the planned 30,506
and inside the window of section 9.5. New banks that load in one cycle of
five or fewer have clock gates of their own.

13.4 Reset tree
---------------

``core_rst_n`` has 3.1 ns at ss from the port to its 5,023 reset pins,
after its 6.2 ns input budget, the 0.4 ns uncertainty and the recovery time
at the 10 ns clock. In release 1.3 it passed about 20 repair buffers in
series in 5.5 ns. Once the cells are spread, the placement stage builds a
tree from the port: a pin buffer and seven roots of ``buf_16`` beside the
pin, 7 ``buf_16`` and 55 ``buf_12`` above 569 ``buf_8`` leaves of at most 20
pins within 80 um, each level split into groups of equal count, and the
three pins that take the reset as data on a ``buf_4`` of their own. Every
tree cell and net is ``dont_touch``, so repair neither chains buffers onto
it nor resizes it, and the other domain's synchronizer keeps its crossing
buffer on the port. No register stage is added, because a transfer in the
first cycle after reset is taken. Recovery at func ss is +0.637 ns and
removal at ff +0.188 ns.

13.5 Clock tree
---------------

The level-1 outputs of the core tree are balanced as section 7.3 says, to
93 ps at ss (release 1.3: 355 ps). On the flow's clock-tree power at
100 MHz the balance costs 0.21 mW (6.90 to 7.11 mW in the clock buffers).
It raises the insertion by about 0.3 ns, to 3.33 ns at the latest sink
against the limit of 3.5 ns, and the chip balances the binner and decoder
at the new figures of section 7.3.

13.6 Flow timing
----------------

The flow read the worst setup paths at ss up to 0.32 ns below the
sign-off, because the layout tool's extractor gives the metal of every via
a capacitance that the sign-off's extraction leaves out. The flow now
extracts each routed corner with OpenROAD's extractor and the kit's via
resistances, as the sign-off does, and reads the constraints again once
the parasitics stand. ``scripts/timer_compare.tcl`` holds the two readings
within 20 ps on the worst hundred endpoints. On the final layout they
agree exactly.

13.7 Timing and figures
-----------------------

The figures of the ``signoff-14`` run are given below beside those of
release 1.3, with the limits of the sign-off and of the project's checks.

=====================================  ==============  ==============  ===============
Figure                                 Release 1.3     Release 1.4     Limit
=====================================  ==============  ==============  ===============
Core clock period, func                12.5 ns         10.0 ns         10.0 ns (goal)
Workload power, tt                     43.82 mW        47.11 mW        50.0 mW (goal)
Setup, func, ss                        +0.170 ns       +0.233 ns       0 or more
Recovery, func, ss                     +0.116 ns       +0.637 ns       0 or more
Removal, func, ff                      --              +0.188 ns       0 or more
Hold, func, ff                         +0.137 ns       +0.141 ns       0 or more
Port-register spread, core, ss         0.338 ns        0.232 ns        0.5 ns
Clock slew at the registers, tt        124 ps          124 ps          150 ps
Latest core sink, shift, ss            2.99 ns         3.33 ns         3.5 ns
Binner and decoder groups apart, ss    3.3 ps          55.7 ps         100 ps
Static IR drop                         0.13%           0.13%           3%
Standard cells, synthesized            30,648          32,095          within 10% of 30,506
Mutants caught, all and control        28/30, 17/20    27/30, 17/20    85% and 70%
Scan chains                            6 x 740,        6 x 776,        --
                                       1 x 739,        1 x 777,
                                       1 x 135         1 x 135
Spare cells                            549             558             1% to 2%
Decap                                  1,048 pF        1,048 pF        953 pF
=====================================  ==============  ==============  ===============

The worst setup path at func ss runs from ``u_kernel_fetch.row[24]`` into a
partial sum of the correlator, +0.233 ns, and the worst endpoints of the
trellis loop keep +0.240 ns.

13.8 Power
----------

The same activity a cycle costs a quarter more at 100 MHz. The workload
draws 47.11 mW at tt and 100 MHz, of which 30.00 mW is the SRAMs' fixed
budget. The rest scales with the clock, so at 80 MHz the block would draw
30.00 + 0.8 x 17.11 = 43.69 mW, within the 48.0 mW of release 1.3 and the
46.0 mW that the goal of 50.0 mW at 100 MHz allows. The power by class is
given below.

===================  ===========  ===========
Class                Release 1.3  Release 1.4
                     (80 MHz)     (100 MHz)
===================  ===========  ===========
SRAM budget          30.00        30.00
SRAM clock pins      1.21         1.43
Clock buffers        5.75         7.16
Clock gates          1.90         2.22
Registers            2.54         3.55
Logic                2.42         2.75
Total                43.82        47.11
===================  ===========  ===========

14. Release 1.5: north-south derivative
=======================================

14.1 Function
-------------

Release 1.5 adds ``ppm_demapper_ns``, a second configuration of the same
sources for a chip that places the slot binner north of the demapper, the
decoder south of it and the fabric to the east. It is a layout derivative
of release 1.4 in a 2:3 outline, long north-south. The RTL, the model, the
bench and the synthesized netlist are those of release 1.4, and the netlist
must equal 1.4's byte for byte, since synthesis reads no floorplan.

Every target of release 1.4 holds. These include the 10.0 ns core clock in
functional mode, the fabric and shift clocks, the uncertainties, derates
and 5% on-chip variation, the port budgets in nanoseconds, the crossing
bounds, the insertion cap of 3.5 ns with the binner and decoder groups
within 100 ps, the port-register spread of 0.5 ns, clock slew of 150 ps at
tt, IR within 3% per rail with 5 mW a macro, signals on met1 to met4 and
the grid on met4 and met5, full scan in 8 chains with none crossing clocks,
clock gating, the spares, at least 953 pF of decap after the last repair,
the kit's density rules and at most 50.0 mW on the workload at tt. The
reset tree of section 13.4 and the level-1 balance of section 7.3 are kept
as methods and rebuilt for the new floorplan.

Only the outline, the pin edges and what follows from them change, so the
derivative's layout, antenna areas, clock insertion, chain lengths and
views are its own. The east-west block stays as released in 1.4, and its
floorplan script and settings keep their values (section 14.8).

14.2 Outline
------------

The outline follows the rule of section 9.1. At 45% the 512,492 um2 of
cells of the first synthesis with their growth need 1,139,336 um2 beside
the macros, a core of 2,283,611 um2, which at 2:3 is about 1,234 by
1,851 um, or 680 rows. The top edges of the north and south macro rows must lie 0.8
to 1.5 um above a multiple of 6.9 um, as in the east-west block, because
the router reaches the macro pins well there. The north row ends at the
core's top edge and the south row one macro height above its bottom edge.
With the east-west block's margins of 10.88 um in y and 10.12 um in x, the
nearest row count that puts both edges in the window is 684 (1,860.48 um),
with the edges 1.46 and 1.28 um above a grid line.

At 684 rows the area needs 2,669 sites. The core is frozen at 2,680 sites
(1,232.80 um), so that the die is 2:3 within 0.2% (1,882.24 by
1,253.04 um). It holds 2,293,600 um2, 0.44% over the east-west core,
and the netlist of release 1.4 (521,602 um2 of cells with the growth of
section 9.1) plans at 45.4% in it. The outline is given in the following
table beside the east-west block's.

=================  ==========================  ==========================
Item               East-west block             Derivative
=================  ==========================  ==========================
Aspect             3:2                         2:3
Core               1,853.34 x 1,232.16 um      1,232.80 x 1,860.48 um
Sites and rows     4,029 x 453                 2,680 x 684
Die                1,873.58 x 1,253.92 um      1,253.04 x 1,882.24 um
Die area           2,349,319 um2               2,358,522 um2 (+0.39%)
=================  ==========================  ==========================

The derivative's sign-off limits hold the die area within 1% of the
east-west die, from 2,325,826 to 2,372,812 um2.

14.3 Floorplan
--------------

The layout cannot be release 1.4 turned, because the rows, the preferred
directions of the layers and the macro faces do not turn with it. A
macro's port-0 data, mask and clock pins are met4 shapes on its bottom
face, and its address, chip-select and write-enable pins are met3 shapes
on its west face within 171 um of the bottom. Every macro therefore stands
R0, MY, MX or R180 with its bottom face towards the logic and its control
pins towards the channel between the columns. R90 is not used, since it
would put met4 pins on a vertical face.

The macros stand in two columns of three rows. Two macros side by side take
959.56 um of the width, and with each column 30.36 um from its core edge
the channel between the columns is 212.52 um wide, 192.52 um inside the
10 um halos. Three macros stacked take 1,192.50 um of the height, and the
667.98 um left is split into two bands across the core. Rows 1 and 3 are
flush with the north and south core edges, and row 2 stands so that band A
is at most 100 um high with the top edge of row 2 in the track window. The
placement of the macros is given in the following table, with the lower
edge of each row.

=====================  ======  ============  ===========  =====================
Instance               Column  Row, y um     Orientation  Bottom face towards
=====================  ======  ============  ===========  =====================
``u_states_low``       west    1, 1,473.86   MY           middle band
``u_states_high``      east    1, 1,473.86   R0           middle band
``u_bank0_low``        west    2, 507.90     MY           band A
``u_bank0_high``       east    2, 507.90     R0           band A
``u_bank1_low``        west    3, 10.88      R180         band A
``u_bank1_high``       east    3, 10.88      MX           band A
=====================  ======  ============  ===========  =====================

Both kernel banks face band A, which holds the fetch with its bank
multiplexer and the flux estimator. The survivor macros face the middle
band, which holds the correlator, the trellis, the survivor memory and the
traceback. Each band is sized from the cell area of its units at about 50%
placement density (release 1.4 places at 52%), not from the depths of
release 1.4, as given in the following table.

===========  ============  ==========  ===============  ====================
Band         Between rows  Height um   Cells um2        Units
===========  ============  ==========  ===============  ====================
Middle band  1 and 2       568.46      about 360,000    correlator, trellis,
                                                        survivor memory,
                                                        traceback
Band A       2 and 3       99.52       about 33,000     kernel fetch, bank
                                                        multiplexer, flux
                                                        estimator
===========  ============  ==========  ===============  ====================

At 50% band A needs about 66,000 um2, 54 um over the core's width. It also
holds the repeaters of the 256 read-data nets of four macros, so it is
planned at 100 um. The middle band takes the rest of the height, about
676,000 um2 inside the halos.

Soft placement blockages cover the channel inside the halos (x 530.26 to
722.78 um) for 200 um from the bottom face of each row, where the macros'
control pins lie, at y 1,473.86 to 1,673.86, 507.90 to 707.90 and 208.38
to 408.38 um. They keep logic out of the channel that the control nets run
in. The placement keeps strips of 20 um free along every core edge.

The slot input and the decision link are fenced at the north and south ends
of the channel, beside their pins, 20 um from the core edge. Each fence
spans the channel inside the halos and is sized by area, 192.5 by 152.0 um
(29,263 um2), at least the 29,200 um2 of the east-west fences. Each holds
its unit's cells at 30% density at the floorplan and at 38.1% and 37.1%
once placed, against the limit of 40%. As in the east-west
block, the fences are taken off once the cells are placed.

14.4 Arrangement
----------------

Two arrangements were laid out through placement from the same netlist.
``kernel_north``, the arrangement first planned, stands the kernel banks in
rows 1 and 2 around band A at the north and the survivor macros in row 3 at
the south. ``kernel_south`` is the arrangement of section 14.3. Their
figures on the flow's timer, with placement parasitics and ideal clocks,
and on the wire and routing estimates are given in the following table.

==========================================  ============  ============  =============
Figure                                      kernel_north  kernel_south  East-west 1.4
==========================================  ============  ============  =============
Worst setup slack before repair             -3.670 ns     -0.649 ns     -0.740 ns
Failing endpoints before repair             412           129           115
Worst slack after repair                    -0.115 ns     +0.094 ns     --
Failing endpoints after repair              153           0             --
Wire estimate                               2.59 m        2.11 m        1.98 m
Routing estimate, busiest 1% of tiles       1.53 of       1.21 of       --
                                            target        target
==========================================  ============  ============  =============

The slot input must stand at the north pins. With band A at the north, the
placer put the correlator in the channel between the bank 1 macros, halfway
between the slot input and the trellis. With the survivor macros at the
north, the slot input's fence stands in the channel between them, just
north of the middle band where the correlator and the trellis are placed
together. ``kernel_south`` is therefore taken. The floorplan keeps
``kernel_north`` for the comparison (``MACRO_ARRANGEMENT=kernel_north``),
and the density maps and worst slack by path class of both arrangements
are in ``runs/derivative-1.5.rst``.

14.5 Pins
---------

The pin edges of release 1.4 are turned a quarter turn clockwise, so that
each link meets its neighbour on the chip, as given in the following table.
Buses run from bit 0 in order, west to east on the north and south edges
and north to south on the west and east edges. North and south pins are
centred on the channel between the macro columns, and west and east pins
on the middle band.

======  ============================================  ======  =========  ============================
Edge    Ports                                         Layer   Pitch um   Span um
======  ============================================  ======  =========  ============================
North   ``slot_counts[31:0]``, ``slot_valid``,        met2    2.76       x 581.14 to 672.36
        ``slot_first``
South   ``dec_symbol[4:0]``, ``dec_margin[2:0]``,     met2    2.76       x 612.88 to 640.62
        ``dec_erasure``, ``dec_valid``,
        ``dec_credit``
East    AHB-Lite, ``fabric_clk``, ``fabric_rst_n``    met3    2.72       y 1,319.01 to 1,060.31
West    ``core_clk``, ``core_rst_n``, ``scan_en``,    met3    2.72       y 1,215.65 to 1,163.67
        ``test_mode``, ``scan_in[7:0]``,
        ``scan_out[7:0]``
======  ============================================  ======  =========  ============================

The pitches are six met2 tracks and four met3 tracks. The places are
committed in the derivative's pin plan (``flow/ns/pin_plan.tsv``), which
its floorplan script writes from the pin rules of its settings with
``make pin_plan CONFIG=ppm_demapper_ns``. The floorplan places every signal
pin at its place in the plan. ``check_pin_plan`` holds the abstract to the
plan pin by pin and fails a moved pin or a pin on the wrong edge, and the
floorplan check fails a pin on the wrong edge of the placed layout.

14.6 Clocks, reset and scan
---------------------------

``core_clk`` enters on the west edge and ``fabric_clk`` on the east edge.
Both trees are built by the rules of section 7.3, with the roots in a
column beside a pin on a side edge where the east-west block has them in a
row, and level 1 of the core tree is then balanced as in release 1.4. A
west pin reaches its farthest sink in about 2,000 um, against 2,030 um from
the east-west block's south pin. The insertion cap of 3.5 ns must be met
with the balance's delay (release 1.4: 3.33 ns at the latest sink in shift
at ss). On the flow's clock-tree power at 100 MHz the clock buffers draw
7.55 mW, 0.40 mW of it in the level-1 delay cells and the split delay (release 1.4: 7.11 mW).

The reset tree of section 13.4 is built from the west pin of
``core_rst_n``, with its pin buffer just inside the core from the pin and
its roots in a column beyond it. From the west pin the trunks run up to
1,500 um, and with the levels of release 1.4 the inputs of the roots and
of level-1 and level-2 buffers read up to 0.512 ns of slew at ss against
0.5 ns. Level 1 therefore takes 10 sinks and level 2 six, which gives 538
leaves, 64 level-1 and 11 level-2 buffers. The three pins that take the
reset as data hang on a ``buf_8`` beside the pin buffer, with a repeater
half way to them, so that their long wire stays off the net into the
roots. Recovery and removal must be met at every corner.

Band A is 100 um high and about 1,190 um wide, and a level-0 buffer there
drove clock gates 250 um apart with 0.546 ns of slew at a gate's clock pin.
Level 0 of the core tree therefore spans at most 200 um, and level 1 takes
16 sinks. The routes of the cells that the routed balance changes move the
level-1 outputs again, so the balance tunes and routes twice. Repair aims
0.1 ns past zero setup slack, because the survivor read from the macros
at the north edge into the traceback ended at +0.005 ns with repair aimed
at zero.

The test pins stand on the west edge, so the chains take horizontal strips
across the core from south to north. Each chain runs east along one half
of its strip and back west along the other, so that both of its ends lie
near the test pins. The chains keep their clocks, 7 on ``core_clk`` and 1
on ``fabric_clk``.

14.7 Grid and IR
----------------

The grid keeps the met4 and met5 straps of release 1.4 with their pitch and
widths. The met5 straps run east-west and now cross the 1,253.04 um width
of the die, against 1,873.58 um in the east-west block. The IR feed points
are written from the routed grid at both ends of every met5 supply pin into
the derivative's list of sources (``signoff/power_sources_ns.toml``), which
the sign-off compares with the list made from the layout.

14.8 Configurations and build folders
-------------------------------------

The flow takes the configuration as the make variable ``CONFIG``. The
east-west block keeps its floorplan script and settings as released,
because the DEF lists pins, regions and blockages in the order in which
they were made, and a shared rewrite of the script could change the
east-west DEF with no change of settings. The east-west settings end with a
hook that reads a configuration's own settings file, and the derivative's
file sets again only what its geometry changes. The two configurations are
given in the following table.

=======================  ===============================  ===================================
Item                     East-west block                  Derivative
=======================  ===============================  ===================================
``CONFIG``               ``ppm_demapper`` (default)       ``ppm_demapper_ns``
Build folder             ``build/``                       ``build/ns/``
Settings                 ``flow/settings.tcl``            ``flow/settings.tcl``, then
                                                          ``flow/ns/settings.tcl``
Floorplan script         ``flow/floorplan.tcl``           ``flow/ns/floorplan.tcl``
Pin places               release 1.3's abstract           ``flow/ns/pin_plan.tsv``
Abstract check           ``check_lef_release``            ``check_pin_plan``
Views                    ``build/views``                  ``build/ns/views``
Committed models         ``lib/``                         ``lib/ns/``
Pin and spare tables     ``doc/pins.rst``,                ``doc/ns/pins.rst``,
                         ``doc/spares.rst``               ``doc/ns/spares.rst``
Sign-off configuration   ``signoff/ppm_demapper.toml``    ``signoff/ppm_demapper_ns.toml``
Longest period, limits   12.5 ns                          10.0 ns
=======================  ===============================  ===================================

Both configurations take the synthesized netlist of ``build/synth``.
``make signoff`` synthesizes once and then signs off each configuration in
its own build folder, and fails if either does. ``make TARGET
CONFIG=ppm_demapper_ns`` builds any target for the derivative. Every
project check of release 1.4 runs on both layouts, except that
``check_lef_release`` holds only the east-west abstract to release 1.3's
and ``check_pin_plan`` holds only the derivative's abstract to its pin
plan. The floorplan check holds the derivative to its own edges, aspect,
macro orientations, fence limit and utilization. The derivative's limits
hold the core clock at 10.0 ns as the longest period and its die area as a
goal, and the power goal of 50.0 mW is the project's, as in release 1.4.

The views of both keep the cell name ``ppm_demapper``, because the bench
and the sign-off run the top by that name. A chip takes one of the two
blocks, and the integration notes say so.

The east-west block's routed DEF must be rebuilt from the release commit of
1.5 byte for byte as it is from release 1.4's (``45d0d71``), and the shared
netlist must equal 1.4's. ``make release`` therefore ends with
``release_sums``, which unpacks ``45d0d71`` into ``build/release_sums``,
builds it there with the same tools and thread count, and compares the
SHA-256 sums of the synthesized netlist and of the east-west routed DEF.
``release_sums_test``, which ``make signoff`` runs on the east-west block,
must see a DEF with one cell moved by a database unit and a missing DEF
refused.

14.9 Figures
------------

The figures of the derivative in the ``trial-15`` run, on the layout of
commit ``94c109e``, are given below beside those of release 1.4, with the
limits of the sign-off and of the project's checks. The mutant figures
are those of the derivative's record run (``runs/release-1.5.rst``),
whose routed DEF is that of ``trial-15`` byte for byte. Its release run
caught 27 of 30 and 18 of 20.

=====================================  ==============  ======================  ===============
Figure                                 Release 1.4     Derivative              Limit
=====================================  ==============  ======================  ===============
Core clock period, func                10.0 ns         10.0 ns                 10.0 ns
Workload power, tt                     47.11 mW        48.12 mW                50.0 mW (goal)
Setup, func, ss                        +0.233 ns       +0.143 ns               0 or more
Recovery, func, ss                     +0.637 ns       +0.345 ns               0 or more
Removal, func, ff                      +0.188 ns       +0.176 ns               0 or more
Hold, func, ff                         +0.141 ns       +0.125 ns               0 or more
Port-register spread, core, ss         0.232 ns        0.341 ns                0.5 ns
Clock slew at the registers, tt        124 ps          129 ps                  150 ps
Latest core sink, shift, ss            3.33 ns         3.31 ns (shift, ss)     3.5 ns
Level-1 outputs apart, ss              93 ps           137 ps (open)           about 100 ps
Binner and decoder groups apart, ss    55.7 ps         64.9 ps                 100 ps
Static IR drop                         0.13%           0.07%                   3%
Standard cells, synthesized            32,095          32,095                  within 10% of
                                                                               30,506
Die area                               2,349,319 um2   2,358,522 um2           within 1% of
                                                                               2,349,319 um2
Mutants caught, all and control        27/30, 17/20    26/30, 17/20            85% and 70%
Scan chains                            6 x 776,        6 x 776,                --
                                       1 x 777,        1 x 777,
                                       1 x 135         1 x 135
Spare cells                            558             567                     1% to 2%
Decap                                  1,048 pF        1,048 pF                953 pF
=====================================  ==============  ======================  ===============

15. Release 1.6: x8 kernel memories
===================================

15.1 Function
-------------

Release 1.6 adds ``ppm_demapper_x8``, a third configuration of the block
whose kernel table is held in four ``sky130_sram_1kbyte_1rw1r_8x1024_8``
macros (1,024 words of 8 bits, 455.30 by 446.46 um) in place of the four
256x32 macros of section 4, so that the block is not tied to one macro
shape and the fetch has no bank multiplexer. The survivor memory keeps its
two 256x32 macros, so the block still has six macros and six macro clock
pins. Every target of release 1.4 holds, as listed in section 14.1, and the
two released configurations stay as they are.

The derivative's sources differ from release 1.4's only in the kernel fetch
and its memory wrapper. Its design file (``design_x8.json``) takes
``rtl/x8/kernel_fetch.sv`` and ``rtl/x8/sram_1024x8.sv`` in place of
``rtl/kernel_fetch.sv``, and its constraints (``constraints/x8/``) derate
the 1024x8 view as the 256x32 view (section 15.9). The derivative therefore
has a synthesized netlist of its own (31,880 cells, 5,467 registers,
against 32,095 and 5,568), which the project's equivalence proves equal to
its RTL.

15.2 Memory organization
------------------------

Macro k of the four (``u_kernel_fetch.u_lane0`` to ``u_lane3``) holds byte
k (bits 8k+7 to 8k) of both words of every row, at address 2r + w for row
r and word w. The lane address is therefore the host's row and word fields
(``haddr[11:2]``), and no bank is selected. Only port 0 is used, and port 1
is tied off as in the 256x32 wrapper. Every lane is selected in the same
cycles, and its chip select is forced inactive in scan shift. The two
organizations are given in the following table.

=========================  ===================================  ===================================
Item                       Releases 1.4 and 1.5                 Release 1.6, x8 derivative
=========================  ===================================  ===================================
Kernel macros              4 x 256x32 in two banks              4 x 1024x8 byte lanes
Word w of row r            bank r[8], macro w, address r[7:0]   byte k in lane k, address 2r + w
Accesses of one fetch      1 (two macros of one bank)           2 (all four lanes, words 0 and 1)
Port cycles of one fetch   a + 6                                a + 6 and a + 7
Read registers             128, before the bank multiplexer     32, word 0 and host reads
Row register loads from    bank multiplexer                     word 1 from the lanes, word 0 from
                                                                its register
=========================  ===================================  ===================================

A host word access is one access of all four lanes at its address: a write
writes all four bytes and a read returns the word. The address map of
section 4 holds unchanged.

15.3 Schedule
-------------

For a symbol whose fifth beat is in cycle a, the regime is valid in a + 5.
The fetch presents word 0's address in a + 6, the port cycle of release
1.4, and word 1's in a + 7. Word 0 arrives after the falling edge in a + 7
and is held in a register beside the lanes. Word 1 arrives after the
falling edge in a + 8, and the row register loads it straight from the
lanes, beside word 0 from its register, at the end of a + 8, the edge at
which release 1.4 loads its row. The row is valid in a + 9 as in release
1.4, so every decision is 1.4's in the same cycle. A row one cycle later
would fail every decision of the bench, which checks each decision's cycle
against the model.

The read of word 1 is therefore a half-cycle path, from the lanes' read
data after the falling edge to the row register beside the correlator. At
ss with the SRAM derate it was estimated to keep about +1.0 ns, and at
least +1.0 ns on the worst lane at placement is a pass criterion of the
arrangements (section 15.6). The arrangement kept gives +2.440 ns on the
worst lane at placement and +2.435 ns on the routed layout at ss
(``make sram_paths``).

15.4 Host port
--------------

The fetch holds the table port for two cycles, a + 6 and a + 7, where
release 1.4 held it for one. A host table access is granted in a free
cycle, so one that meets the second cycle is granted one core cycle later
than in release 1.4. Its acknowledge can then miss a fabric edge, and
``ahb_hreadyout`` and ``ahb_hrdata`` end that transfer one fabric cycle
later. Section 5.1 of the interface document gives the AHB waits. No host
access can fall between the two reads of a fetch, and a start cannot fall
inside a fetch.

Every output of the derivative is compared with release 1.4's by
``compare_outputs`` on every bench run at 12.5 and 10 ns. Core-domain
outputs must be equal in every cycle, and fabric-domain outputs transfer by
transfer, with the same responses and data in the same order, where a
table access may end at most one fabric cycle later and every other
transfer takes exactly 1.4's cycles. The bench draws its stimulus from one
random stream once in every fabric cycle, wait states included, so a
transfer one cycle later changes every later symbol and transfer of that
run. Where a run has such a transfer, the comparison runs release 1.4 a
second time with the same transfers held one fabric cycle longer at the
bus, so that both designs see the same stimulus, and judges that run with
no allowance. ``fetch_compare`` drives the fetch of release 1.4 and the x8
fetch with the same random fetches, starts, resets and host accesses, and
compares every row in its cycle and every host read's data.

15.5 Outline and floorplan
--------------------------

The cells keep the room of the east-west block beside the macros,
1,139,336 um2 at 45% by the rule of section 9.1, and the macros take
1,194,518 um2 against 1,144,275 um2. At 3:2 that is a core of about 1,871
by 1,247 um. With the east-west block's margins the core is frozen at
4,073 sites by 458 rows, whose top edge lies 0.84 um above a multiple of
6.9 um, as given in the following table.

=================  ==========================  ==========================
Item               East-west block             x8 derivative
=================  ==========================  ==========================
Aspect             3:2                         3:2
Core               1,853.34 x 1,232.16 um      1,873.58 x 1,245.76 um
Sites and rows     4,029 x 453                 4,073 x 458
Die                1,873.58 x 1,253.92 um      1,893.82 x 1,267.52 um
Die area           2,349,319 um2               2,400,455 um2
=================  ==========================  ==========================

The locked limits hold the die area between 2,376,252 and 2,424,257 um2.
The macros keep the rows and columns of the east-west block, as given in
the following table. The lanes take the west and middle columns and the
survivor macros the east column beside the traceback. Every bottom face
looks into the channel, and the control pins and the lanes' met3 clock pin
(on the west face, 41 um from the bottom) face G1 and G2.

=======================  ======  =============  ===========  ==============
Instance                 Column  Row, y um      Orientation  Top edge, um
=======================  ======  =============  ===========  ==============
``u_lane0``              west    north, 810.18  MY           1,256.64
``u_lane1``              middle  north, 810.18  R0           1,256.64
``u_states_low``         east    north, 859.14  R0           1,256.64
``u_lane2``              west    south, 16.99   R180         463.45
``u_lane3``              middle  south, 16.99   MX           463.45
``u_states_high``        east    south, 10.88   MX           408.38
=======================  ======  =============  ===========  ==============

The north macros are flush with the core's top edge. A lane flush with the
south edge would have its top edge 1.94 um above a grid line, outside the
window of 0.8 to 1.5 um in which the router reaches the macro pins well,
so the lower lanes stand 6.11 um higher, with their top edge 1.15 um above
the line. The channel between the rows is then 346.73 um in the lanes'
columns (326.73 um inside the halos) against 437.26 um in the east-west
block, and 450.76 um in the survivor column. G1 is 140.76 um and G2
281.72 um wide.

Soft placement blockages cover G1 and G2 for 200 um from the bottom faces
of the macros beside them. The slot input and the decision link are fenced
at the ends of the channel beside their pins, sized by area, at least the
29,200 um2 of the east-west fences: the slot input 90.0 by 326.7 um
(29,406 um2) in the lanes' channel and the decision link 68.0 by 430.8 um
(29,292 um2) in the survivor column. A fence 70 um deep in the lanes'
channel would hold 23,300 um2, and the slot input would fill it to about
47% against the limit of 40%.

Global placement put the flux estimator's registers over lane 1, and
legalization split them to G1 and G2, up to 480 um apart. The flux
estimator is therefore guided into the channel below the mouth of G1,
beside the fetch (x 480 to 630 um, y 710 to 800 um), where the east-west
block placed it. The placer keeps other cells out of a guide's box as
well, so the box is sized to the unit, whose registers take about a
quarter of it.

The spare groups follow section 7.4 with a grid of 150 um. A grid node over
fewer than 60 registers, at a gap mouth or beside a fence, is left to the
cover pass, which places a group better there, and a group's box for the
reach starts at its first cell, since a packing that starts inside the
slot input's fence steps over it. The released blocks keep the rules of
section 7.4 as they are, so that their layouts stay as released.

15.6 Arrangement
----------------

Two arrangements were laid out through placement from the same netlist.
``lanes_west`` is the arrangement of section 15.5. ``survivors_west`` puts
the survivor macros in the west column and the lanes in the middle and east
columns, nearer the correlator and trellis. Their figures at placement on
the flow's timer, with placement parasitics and ideal clocks, are given in
the following table, the first two columns without the guide of the flux
estimator.

=======================================  ============  ==============  ============  =============
Figure                                   lanes_west    survivors_west  lanes_west,   East-west 1.4
                                                                       guided
=======================================  ============  ==============  ============  =============
Half-cycle read, worst lane              +2.324 ns     +1.178 ns       +2.440 ns     --
Row into the correlator sums             -0.090 ns     -0.062 ns       +0.119 ns     +0.121 ns
Trellis loop, worst                      -0.185 ns     -0.134 ns       -0.039 ns     -0.034 ns
Reset recovery, worst                    -0.080 ns     +0.077 ns       +0.335 ns     +0.169 ns
Slot input to flux estimator             -0.024 ns     -0.081 ns       +0.359 ns     +0.120 ns
Wire estimate                            2.02 m        2.14 m          2.10 m        1.90 m
Routing overflow estimate                1,565         2,953           3,264         595
Tiles over 80% placed                    0.23%         1.07%           1.56%         0.86%
=======================================  ============  ==============  ============  =============

``survivors_west`` keeps only +1.178 ns on lane 3, close to the criterion
of +1.0 ns, because its lanes stand in two columns on both sides of G2, and
it doubles the routing overflow of ``lanes_west``. ``lanes_west`` is
therefore taken. Its one fault at placement, the flux estimator split
across lane 1, is mended with the guide. The floorplan keeps
``survivors_west`` for the comparison (``MACRO_ARRANGEMENT=survivors_west``),
and the maps and the worst slack by path class are in
``runs/derivative-1.6.rst``.

15.7 Pins
---------

The pins keep the edges and order of the east-west block, as given in the
following table. West and east pins run from south to north, buses from
bit 0, four met3 tracks apart, centred on the channel of the column beside
them. North and south pins keep the order and spacing that release 1.3's
abstract gives them, at the same distance from the east column.

======  ============================================  ======  ==========================
Edge    Ports                                         Layer   Span um
======  ============================================  ======  ==========================
West    ``slot_counts[31:0]``, ``slot_valid``,        met3    y 591.79 to 681.55
        ``slot_first``
East    decision link                                 met3    y 620.35 to 647.55
North   AHB-Lite, ``fabric_clk``, ``fabric_rst_n``    met2    x 1,138.20 to 1,225.60
South   ``core_clk``, ``core_rst_n``, test pins       met2    x 1,138.20 to 1,186.04
======  ============================================  ======  ==========================

The places are committed in the derivative's pin plan
(``flow/x8/pin_plan.tsv``), which its floorplan script writes with ``make
pin_plan CONFIG=ppm_demapper_x8``. ``check_pin_plan`` holds the abstract to
the plan, and the floorplan check holds the placed layout to its edges.

15.8 Clocks, reset and grid
---------------------------

``core_clk`` enters on the south edge as in the east-west block, and the
tree and the level-1 balance are built by the rules of section 7.3. The
six macro clock pins are sinks of the tree, measured with the registers.
Level-1 groups of 20 sinks joined level-0 buffers at the south end of G2
with others in the channel, up to 926 um apart, and read 0.574 ns of slew
at clock gate pins at ss. Level 0 therefore spans at most 200 um and level
1 takes 16 sinks, as in the north-south derivative, and the balance tunes
and routes twice, since the routes of the cells that one round changes
moved one level-1 output 54 ps past the others. The decoder group's two
ungated registers stood 100.2 ps ahead of the group's mean at ss on their
``clkbuf_4`` leaves, where the gated leaves in the decision link's fence
run later, so the routed repair gives those two leaf buffers the master of
a delay buffer (``clkdlybuf4s15_1``). Built into the tree, the slower leaves
moved its mean and its routes, and the level-1 outputs ended 216 ps apart.
On the flow's clock-tree power at the
tree, on the workload at tt and 100 MHz, the clock buffers draw 7.68 mW,
0.36 mW of it in the level-1 delay cells and the split delay (release 1.4:
7.11 mW), which the power goal holds. The insertion cap of 3.5 ns is met
with the balance's delay, 3.286 ns at the latest sink in shift at ss.

The reset tree of section 13.4 is built from the south pin of
``core_rst_n``. With the east-west block's levels the sign-off read up to
0.530 ns at level-1 inputs and 0.549 ns at the logic buffer at ss, so level
1 takes 10 sinks and level 2 six, and the logic buffer stands at the pin
with a repeater half way to its loads, as in the north-south derivative.

The grid keeps the met4 and met5 straps of release 1.4, and the IR feed
points are written from the routed grid into
``signoff/power_sources_x8.toml``, with 5 mW counted for each macro of
either shape.

15.9 SRAM timing
----------------

The 1024x8 macro has a typical view only, with the same index points as the
256x32 view, so its delays take the same ratios of the kit's cells at its
pins' slews and loads (section 9.2): slow 2.153 and fast 0.532. The
derivative's constraints derate every arc of both macros late by 2.16 and
early by 0.53, and the run-time view of each scales its checks by the slow
ratio. ``sram_margin`` measures the ratios for both views and fails the
constraints if a derate of either lies inside them. Every figure of a path
through an SRAM is an estimate.

15.10 Configurations and build folders
--------------------------------------

The three configurations are given in the following table.

=======================  ==============================  ==============================  ==============================
Item                     East-west block                 North-south derivative          x8 derivative
=======================  ==============================  ==============================  ==============================
``CONFIG``               ``ppm_demapper`` (default)      ``ppm_demapper_ns``             ``ppm_demapper_x8``
Design file              ``design.json``                 ``design.json``                 ``design_x8.json``
Synthesized netlist      ``build/synth``                 ``build/synth``                 ``build/x8/synth``
Build folder             ``build/``                      ``build/ns/``                   ``build/x8/``
Settings                 ``flow/settings.tcl``           and ``flow/ns/settings.tcl``    and ``flow/x8/settings.tcl``
Floorplan script         ``flow/floorplan.tcl``          ``flow/ns/floorplan.tcl``       ``flow/x8/floorplan.tcl``
Constraints              ``constraints/``                ``constraints/``                ``constraints/x8/``
Abstract check           ``check_lef_release``           ``check_pin_plan``              ``check_pin_plan``
Committed models         ``lib/``                        ``lib/ns/``                     ``lib/x8/``
Pin and spare tables     ``doc/``                        ``doc/ns/``                     ``doc/x8/``
Sign-off configuration   ``signoff/ppm_demapper.toml``   ``signoff/ppm_demapper_ns...``  ``signoff/ppm_demapper_x8...``
=======================  ==============================  ==============================  ==============================

``make signoff`` and ``make release`` run all three. Every project check of
release 1.4 runs on the derivative, and ``fetch_compare`` on the derivative
alone. The shared netlist and the east-west and north-south routed DEFs must
equal release 1.5's byte for byte, which ``release_sums`` shows by building
``f00ce71`` beside them in the same conditions. The views keep the cell
name ``ppm_demapper``, and a chip takes one of the three blocks.

16. Release 1.7: extended-temperature grade
===========================================

16.1 Function and range
-----------------------

Release 1.7 adds ``ppm_demapper_xt``, the east-west block at the
specification's 80 MHz signed off from -40 to 100 °C at 1.60 to 1.95 V. It
is release 1.4's netlist on release 1.4's floorplan, with the same outline,
pins and pin order, macros and their places, grid and floorplan script,
laid out again with every corner in its repair and with clock and reset
trees built for the cold slow corner. The three released configurations
stay as they are, signed off at the corners of section 9 (setup at ss,
1.60 V, 100 °C, hold at ss and at ff, 1.95 V, -40 °C).

The grade is timed at the five corners of the following table, which its
locked limits hold with their roles and extraction rules. Setup, hold,
recovery, removal, insertion, port-register spread and slew limits are
checked at all five in both modes.

==============  ========  ==============  ===================================
Corner          Role      Extraction      Use
==============  ========  ==============  ===================================
ss_100C_1v60    slow      maximum RC      setup, the released blocks' corner
ss_n40C_1v60    slow      maximum RC      setup, the grade's worst
tt_025C_1v80    typical   nominal RC      clock slew of 150 ps, power
ff_n40C_1v95    fast      minimum RC      hold, the released blocks' corner
ff_100C_1v95    fast      minimum RC      hold
==============  ========  ==============  ===================================

Every target of release 1.4 holds at 12.5 ns at every corner: the
uncertainties, 5% on-chip variation, port budgets and crossing bounds,
insertion at most 3.5 ns at the latest sink, the binner and decoder groups
within 100 ps at both ss corners (at the other corners, 100 ps scaled by
the corner's mean insertion against the larger of the two ss means), the
port registers within 0.5 ns, IR within 3%, signals on met1 to met4, eight
chains, spares, at least 953 pF of decap, the kit's density rules, and at
most 48.0 mW on the workload at tt, release 1.3's goal at 80 MHz.

16.2 Temperature inversion
--------------------------

At 1.60 V sky130's cells are slower cold than hot. On the kit's tables the
rise of an inverting gate is 21 to 47% longer at ss -40 °C than at ss
100 °C and its fall 8 to 30% shorter, full adders, multiplexers, xor2 and
a22o are 13 to 24% slower on one edge, the falling-data setup of
``sdfrtp_1`` grows from about 0.68 to 1.01 ns, and large clock buffers fall
about 18% slower. A ``clkbuf_16`` stage takes at least 0.44 ns at ss -40 °C
however light its load, so a tree's insertion grows with its number of
buffer stages. At 1.95 V the fast corner is fastest cold for most arcs but
not all, so hold is checked at both fast corners.

16.3 Release 1.4 at the five corners
------------------------------------

Before the grade's layout, the sign-off timed release 1.4's routed layout,
rebuilt byte for byte (``10ea7b9f6a5e``), at the five corners in both modes
at 10.0 and 12.5 ns (``make measure_corners``). The full table is
``runs/corners-1.4.rst``, written again in release 1.7.1 under the
east-west block's own shift file and with the endpoint classifier reading
the parasitics first (section 17). Its main figures are given in the
following table beside the estimates of the plan. The recovery endpoints
are counted on the classifier's table, whose worst recovery (-0.050 ns)
agrees with the sign-off's.

=====================================  =============  =============  =================
Figure at ss -40 °C                    10.0 ns        12.5 ns        Estimate
=====================================  =============  =============  =================
Worst setup slack, func                -1.315 ns      +1.185 ns      -1.1 to -1.5 ns
Failing setup endpoints                999            0
Core reset recovery                    -0.051 ns      +2.449 ns      about 0
Survivor read into the traceback       +0.328 ns      +1.578 ns      -0.57 to -0.77 ns
Survivor read into the decision FIFO   +0.242 ns      +1.492 ns      -0.74 to -0.94 ns
Latest core sink, func                 3.878 ns       3.878 ns       3.8 to 3.9 ns
Latest core sink, shift                3.952 ns       3.952 ns
Level-1 slew, worst pin                0.634 ns       0.634 ns       about 0.62 ns
Pins over 0.5 ns of slew               587            587
Recovery endpoints failing, table      16             0
=====================================  =============  =============  =================

At 10.0 ns the cold misses lie in the flux estimator (slot input into its
sums, -1.317 ns), the correlator (-1.303 ns) and the trellis loop and feed
(-1.114 and -1.068 ns), the classes that section 13.3 re-timed for
100 MHz at 100 °C, and the worst path holds four full adders. At 12.5 ns
every data path passes at every corner, and release 1.4 fails only the
slew limit at ss -40 °C on the level-1 nets of its core tree and the
insertion cap, which are tree faults. The survivor
reads lose 0.43 and 0.32 ns cold, less than estimated, because the SRAM's
typical view with its one derate does not move with temperature and only
the cells around it do. Section 16.6 widens that derate.

16.4 Core clock tree
--------------------

Release 1.4's launch path to its latest sink holds seven clock cells (pin
buffer, root, level 2, level-1 delay cell, level 1, clock gate and leaf
buffer), which take 3.88 ns at ss -40 °C. The grade's tree was planned on
the tree's estimate at global routing, and the variants are compared in
``runs/grade-1.7.rst``. Four results set the plan.

- The level-1 balance cost 0.38 ns of insertion cold (4.003 ns against
  3.624 ns at the latest sink, func) for a skew that 80 MHz does not need,
  so it is left out.
- Fewer or smaller level-1 groups moved the latest sink by at most 47 ps,
  and a tree without level 2 put 53 roots on the pin buffer and read
  4.47 ns. Buffer stages, not loads, set the insertion.
- The pin buffer, roots, level-2 and level-1 cells and the matched
  branches' split and heads are therefore ``clkinv_16``, one stage each.
  The four from the pin to level 0 keep the clock's sense, and the tree
  builder refuses an odd number. Each 911 um branch takes one
  ``clkbuf_16`` repeater, which keeps the head's slew under 0.5 ns cold
  without a second inversion.
- Level 1 takes 20 sinks and level 2 six, as in release 1.4, since twelve
  level-1 sinks gave a later latest sink (3.093 against 2.965 ns cold).

16.5 Reset tree
---------------

The reset tree of section 13.4 is kept, from the south pin, dont_touch and
without a register stage. At the grade's corners its upper nets set the
slew, so level 2 takes four sinks over 600 um, the logic buffer stands at
the pin with a repeater half way to its loads, and every net above level 0
(pin net, trunks, level-1 and level-2 nets) is routed on the clock layers,
met3 and met4. These nets carry ``USE CLOCK`` in the grade's DEF for that
reason alone.

16.6 SRAM timing
----------------

The SRAM's typical view is derated by the method of section 9.2 as one
envelope over the five corners, since the macro's own corner is unknown.
The largest slow ratio of the twelve reference cells is 2.399 (``nor2_2``
at ss -40 °C, against 2.153 at ss 100 °C) and the smallest fast ratio is
0.532 (``inv_4`` at ff -40 °C, against 0.605 at ff 100 °C). The grade's
constraints (``constraints/xt/``) derate every SRAM arc late by 2.40 and
early by 0.53 at every corner, its run-time view scales the check arcs by
2.399, and ``sram_margin`` measures the ratios over the five corners and
fails constraints whose derate lies inside them, release 1.4's among them.
The survivor reads into the traceback and into the decision FIFO are named
classes of ``sram_paths`` and of the grade's tables.

16.7 Results
------------

The grade's layout of commit ``696034a`` was signed off in the run
``trial-17`` with every group passing but ``record`` and every project
check passing. Its figures at the five corners are given in the following
table, setup as the worst register setup and hold as the worst register
hold in functional mode.

============  ========  ========  ============  ===================  ============
Corner        Setup,    Hold,     Recovery,     Latest core sink,    Groups
              ns        ns        core, ns      func / shift, ns     apart, ps
============  ========  ========  ============  ===================  ============
ss_100C_1v60  +1.499    +0.580    +3.363        2.631 / 2.684        27.0
ss_n40C_1v60  +0.342    +0.508    +2.723        2.842 / 2.918        29.3
tt_025C_1v80  +3.267    +0.265    +4.444        1.464 / 1.495        15.1
ff_n40C_1v95  +3.925    +0.140    --            0.992 / 1.013        10.6
ff_100C_1v95  +3.923    +0.159    --            1.024 / 1.042        11.1
============  ========  ========  ============  ===================  ============

Removal keeps +0.285 ns at ff_100C_1v95 and +0.295 ns at ff_n40C_1v95, the
port registers stand within 0.414 ns of their mean at every corner, the
clock-pin slew is 126 ps at tt, and no pin exceeds 0.5 ns of slew at any
corner. On the workload at tt and 80 MHz the grade draws 44.04 mW, 7.41 mW
of it in the clock network and 31.21 mW in the macros, against the goal of
48.0 mW. The decoder group's two ungated registers take a delay buffer's
master on their leaves in the routed repair, as in the x8 derivative,
without which they stood 100.2 ps ahead of their group's mean at
ss 100 °C.

16.8 Configurations and build folders
-------------------------------------

The grade's files beside the east-west block's are given in the following
table.

=======================  ================================  ================================
Item                     East-west block                   Extended-temperature grade
=======================  ================================  ================================
``CONFIG``               ``ppm_demapper`` (default)        ``ppm_demapper_xt``
Design file              ``design.json``                   ``design_xt.json`` (12.5 ns)
Synthesized netlist      ``build/synth``                   ``build/synth``
Build folder             ``build/``                        ``build/xt/``
Settings                 ``flow/settings.tcl``             and ``flow/xt/settings.tcl``
Floorplan script         ``flow/floorplan.tcl``            ``flow/floorplan.tcl``
Constraints              ``constraints/``                  ``constraints/xt/``
Abstract check           ``check_lef_release``             ``check_lef_release``
Committed models         ``lib/``                          ``lib/xt/``, five corners
Pin and spare tables     ``doc/``                          ``doc/xt/``
Sign-off configuration   ``signoff/ppm_demapper.toml``     ``signoff/ppm_demapper_xt.toml``
=======================  ================================  ================================

``make signoff`` and ``make release`` run all four configurations, in two
lanes side by side. Both netlists and the east-west, north-south and x8
routed DEFs must equal release 1.6's byte for byte, which ``release_sums``
shows by building ``e119c44`` beside them in the same conditions. A chip
takes one of the four blocks.

17. Release 1.7.1: constraint sources
=====================================

17.1 Constraint files
---------------------

Each configuration's functional and shift constraints are the files of its
two sign-off modes, named once in ``signoff/CONFIG.toml``. Make reads them
from there and passes both to every stage, and the layout settings hold no
default, so a stage started without them stops. Synthesis reads the
functional file of the configuration whose netlist it writes. The files of
each configuration are given in the following table.

===================  ===========================  ============================  ===========================
Configuration        Functional                   Shift                         Synthesis
===================  ===========================  ============================  ===========================
``ppm_demapper``     ``constraints/func.sdc``     ``constraints/shift.sdc``     ``constraints/func.sdc``
``ppm_demapper_ns``  ``constraints/func.sdc``     ``constraints/shift.sdc``     ``constraints/func.sdc``
``ppm_demapper_x8``  ``constraints/x8/func.sdc``  ``constraints/x8/shift.sdc``  ``constraints/x8/func.sdc``
``ppm_demapper_xt``  ``constraints/xt/func.sdc``  ``constraints/xt/shift.sdc``  ``constraints/func.sdc``
Measurement of 1.4   ``constraints/func.sdc``     ``constraints/shift.sdc``     --
===================  ===========================  ============================  ===========================

The views rule refuses a source other than the mode's file of its
configuration, and the headers of the models and of the chip constraints
name the file that was read. Before release 1.7.1 the x8 derivative's
views were timed under the east-west files and the measurement of
release 1.4 read the grade's shift file for its shift-mode insertion
(``runs/patch-1.7.1.rst``, section 1).

17.2 The x8 views
-----------------

The x8 derivative's views written under ``constraints/x8/`` from its
released routed layout hold the same Liberty models as release 1.6, byte
for byte. A model holds port arcs alone, the lanes' derates stay inside
the arcs between registers, and every lane output is registered, while
``scan_en``, the one input that reaches a lane select, is held constant in
both modes. ``lane_port_paths`` searches every path from an input port to a
lane pin and from a lane to an output port at each view corner in both
modes, unconstrained paths included, and the ports in the lanes' cones,
and finds none. The chip constraints change in two comment lines alone.

17.3 Endpoint classifier
------------------------

The endpoint classifier reads the parasitics before the constraints, as the
sign-off does, because the port budgets and the reset recovery take their
reference register's insertion when the constraints are read. On release
1.4 at ss -40 °C and 10.0 ns its worst recovery moves from +0.075 ns to
-0.050 ns, against the sign-off's -0.051 ns, and its setup classes do not
move.

17.4 What stays
---------------

Every source, netlist, setting value, floorplan and layout of the four
configurations stays as released. Both synthesized netlists and the four
routed DEFs must equal release 1.7's byte for byte, which ``release_sums``
shows by building ``c8667c8`` in the same conditions. The GDS is not
compared, since its writer stamps the time; the equal DEFs and the
unchanged GDS script stand for it. The committed models and the pin and
spare tables of all four are held by the sign-off's rebuilt group. No
limit, goal or configuration name changes.

18. Release 1.8: reset and four-state repairs
=============================================

18.1 Kernel table port at a core reset
--------------------------------------

The kernel fetch chose between a fetch and a host table access, and took
the fetch address, from the regime, its valid flag and the start flag,
which ``core_rst_n`` cleared at once, while the port registers leave reset
at a core edge two edges later. From release 1.8 those three registers take
the edge-aligned copy of the reset, in the east-west block and its
derivatives alike, and section 5.2 states the rule and the survivor port's
exception. Outside the two cycles in which the two resets differ, every
output is as before, and ``compare_outputs`` finds every output equal to
release 1.3's (release 1.4's for the x8 derivative) in every bench run.
``sram_reset_fanin`` holds the rule one level back from the pin registers.

18.2 Four trellis states
------------------------

With ``TRELLIS_STATES`` = 4 the traceback took states 2 and 3 from bytes 2
and 3 of ``u_states_low`` instead of bytes 0 and 1 of ``u_states_high``
(section 2.5). Its path walk now takes state ``s`` from bit ``8s`` of the
survivor word in the first half of the states and from bit ``32 + 8(s -
TRELLIS_STATES/2)`` in the second, which is bit ``8s`` again with 8 states,
so the released configurations keep their logic. ``four_state`` builds the
block with 4 states and compares every decision with the reference model
of 4 states.

18.3 Layouts
------------

Every configuration has a new netlist, with 11 reset pins moved from the
core reset's tree to the edge-aligned reset (5,012 pins on the tree), and
is laid out again with its floorplan, pins, macros and grid. The first
layouts of the new netlists missed the slew limit at ss, each on one net of
a tree that no later stage repairs: the inputs of the east-west block's
level-1 reset buffers on a level-2 net of seven sinks (0.540 ns), a
level-1 net of its core clock tree on which the balance had chosen a
``buf_12`` (0.508 ns), a reset trunk of 1,070 um on the north-south
derivative (0.522 ns) and one of 1,090 um on the grade at ss -40 °C
(0.508 ns). The flow changes below apply to every configuration.

=======================================  ==================================================
Change                                   Reason
=======================================  ==================================================
Reset trunks longer than 600 um get a    one wire from a root to its top-level buffer read
``buf_16`` repeater half way             over 0.5 ns at 1,070 and 1,090 um
The level-1 balance takes no pair that   a ``buf_12`` nearest the target left a level-1 net
leaves its net over 0.45 ns at ss        of 20 loads at 0.508 ns
The decap stage moves movable logic      a strip of nine rows above an x8 kernel lane held
cells out of a tile whose gaps cannot    0.80 pF of its floor of 0.88 pF with every gap of
take its floor, to the nearest free run  three sites or more filled; on the final layout
of another tile, and routes their nets   two cells move 21 um
again
=======================================  ==================================================

Each configuration also changes settings of its own, as given in the
following table.

===================  ==========================================================
Configuration        Settings
===================  ==========================================================
``ppm_demapper``     reset tree level 2 of six sinks, logic buffer at the pin
``ppm_demapper_ns``  the decoder's ungated leaf on a delay buffer, as in the
                     x8 derivative, since it stood 102 ps ahead of its group
``ppm_demapper_x8``  the strips at the core edge blocked until the cells are
                     legal, since a register legalized out of the decision
                     link's fence stood 304 um from the nearest spare group;
                     the decoder's ungated leaf back on ``clkbuf_4``, since
                     the delay buffer left it 42.7 ps behind its group at ff
``ppm_demapper_xt``  the decoder's ungated leaf back on ``clkbuf_4``, since the
                     delay buffer left it 117 ps behind its group at ss -40 °C;
                     reset tree level 1 of ten sinks
===================  ==========================================================

18.4 What changes for the chip
------------------------------

Outline, pins, pin order, layers, macros, clocks and constraints stay as in
each block's own release. Netlists, layouts, Liberty models, spare tables
and scan chains are new, and the figures of each block are in the README
and the release record. A host table write that a core reset interrupts
is done whole or not at all, and no other word changes. No limit, goal or
configuration name changes.
