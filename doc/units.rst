=====================================================
Front units: input, trace-back, delay line and top
=====================================================

These notes describe how ``sova_in``, ``sova_tbu``, ``sova_dly`` and the top level ``sova_dec``
are built. The behaviour at the ports is in the sova_dec interface specification and the
arithmetic in the sova_dec specification, section Arithmetic. Cycle numbers below count rising
edges of the free-running ``clk``. "Cycle E" is the cycle that follows edge E.

Symbol input
============

Port flops and acceptance
-------------------------

Every ``sym_`` input goes straight into a flop. ``sym_valid`` is cleared by ``rst``, the data
flops have no reset. The synchronizer releases ``rst`` after edge 3, so the valid flop first
samples ``sym_valid`` at edge 4 and pairs at edges 1 to 3 are lost, as the interface
specification requires.

A pair sampled at edge E is accepted or dropped in cycle E from the buffer count alone:

- ``pair_acc`` is high in cycle E when fewer than 10 pairs wait, and ``pair_data`` carries the
  pair in that cycle.
- ``ovr`` is high in cycle E when 10 pairs wait. A frame start in the same cycle does not make
  room, because the pairs it takes still wait until the edge that ends the cycle.

Both are a few gates from flops, so units further east (``sova_dly``, ``sova_rmu``) see them in
the same cycle and register them there.

Input buffer and array A frames
-------------------------------

The buffer holds 10 pairs as two halves of five. Pairs are written in arrival order at a write
index that runs 0 to 9, and a frame always takes a whole half, so the read side is a single bit
and ``a_pairs`` is a 2:1 mux of buffer flops (pair of step 5n+i in bits 11i+10 to 11i).

======================  =========================================================================
register                next value
======================  =========================================================================
``count``               count + ``pair_acc`` - 5 ``a_start``
``age``                 1 after ``a_start``, else age + 1, saturated at ITER (reset to ITER)
``a_start``             count' >= 5 and age' = ITER, from the next values of the two above
``a_run``               ``a_start``' or age' < ITER
======================  =========================================================================

ITER is 32/NPAIR + 4 (20 at NPAIR = 2, 12 at NPAIR = 4). ``a_run`` is high for exactly ITER
cycles from each ``a_start``, and two frames run back to back when five pairs wait at the end of
the first. When pair 5n+4 is accepted in cycle E and the previous frame started at least ITER
cycles earlier, ``a_start`` of iteration n is high in cycle E+1.

A write never lands in a half that a frame still has to take, because at most 10 pairs wait and
``a_pairs`` is loaded by array A at the edge that ends the ``a_start`` cycle. A source within the
burst contract of 5n/ITER + 2 pairs in any n cycles leaves at most 6 pairs waiting, so it never
meets a full buffer. A full buffer lets the accepted stream run up to 4 pairs ahead of that
bound, and the units further east are built for it (see Delay line and Latency as built).

Pattern check
-------------

The applied configuration (CHECK, PERIOD, X, Y) is reset to 1, 1, 0x7F, 0x7F. A ``cfg_new`` pulse
sets a pending flag one edge later. The next accepted pair with ``frame`` set, while the flag is
up, loads ``cfg_check``, ``cfg_period``, ``cfg_x`` and ``cfg_y`` (``sova_csr`` has already taken
PERIOD 0 as 1), and
that pair is already checked with the new values. ``cfg_applied`` is then set until the next
reset.

The position counter restarts at 0 on every accepted frame mark and counts accepted pairs modulo
PERIOD. ``synced`` is set by the first accepted frame mark after reset. A pair counts a mismatch
when CHECK is set, ``synced`` is set or the pair itself is the frame mark, and
(``erase0``, ``erase1``) differs from (not X[pos], not Y[pos]). ``mis`` is a flop, so the pulse is
one cycle after ``pair_acc``.

Trace-back unit
===============

Survivor banks
--------------

The four survivor banks are ``u_surv0`` to ``u_surv3`` (``sova_sram_128x64``). Iteration n is
held in bank (n div 10) mod 4 at rows 8 (n mod 10) to 8 (n mod 10) + 7. The row address is the
iteration's position in its group of ten in bits 6:3 and the array's row number in bits 2:0, so
it never passes 79, which an assertion checks on every access. Bits 63:40 of a word are written 0
and never read.

A row from array A (``surv_we``, ``surv_row``, ``surv_data``) is registered and written one edge
later. The write position (iteration mod 10 and bank) advances after row 7. Array A writes 8 rows
in every 12 cycles into the bank of its current group, and the trace-back reads only the three
other banks, so a read never waits for a write. An assertion checks that no bank sees a read and
a write in one cycle.

Blocks
------

The unit counts ``best_valid`` pulses to know the iteration of each best state. When iteration
N = 10q+9 (q >= 1) reports its best state, block q starts:

#. One idle cycle, so that a row of iteration N written in the same cycle as ``best_valid`` is in
   the macro before the first read.
#. 19 reads of iterations N down to N-18, from the best state. Each read takes two cycles. In
   the first the address is formed from the registered state
   (``{N mod 10, surv_row_of(state)}`` on bank ``(N div 10) mod 4``) and the macro samples it at
   the end of the cycle. In the second the partial path is taken from the macro output by the
   registered bank and slot, and ``{state[0], path}`` is loaded into the state register. The
   macro output therefore passes one 4:1 and one 8:1 mux before a flop, and no read address
   depends on a macro output of the same cycle.
#. Ten decoding steps for iterations N-19 down to N-28. Each writes ``state[5:1]`` (bits 5n to
   5n+4, lowest bit first) into the turn-round buffer and, except for the last, reads the
   iteration to find the end state of the one before. The read of iteration N-28 that the
   specification's loop would make is skipped, because its result is never used.

Block 1 is the exception. It decodes iteration 0 alone (bits 0 to 4) and reads nothing older, so
every row that is read has been written since reset.

Counted from the cycle of ``best_valid`` (cycle 0):

=============================  ===========  =====
block step                     cycles       reads
=============================  ===========  =====
idle                           1            0
trace, N to N-18               2 to 39      19
decode, N-19 to N-28           40 to 58     9
first ML bit (bit 50q-95)      60
last ML bit (bit 50q-46)       109
=============================  ===========  =====

At the full rate a block starts every 120 cycles, so the trace-back reads 28 times in 58 cycles
and is idle for more than half of the time. The reads of bank (q-2) mod 4 end long before array A
writes it again: iteration 10q+20 starts 132 cycles after iteration 10q+9, which reports its best
state 19 cycles after its own start.

Turn-round buffer and ML stream
-------------------------------

A block fills a 50-bit buffer from position 49 down (iteration N-19 in positions 45 to 49). The
sender starts in the cycle after the fill ends and sends one bit per cycle from position 0 (45
for block 1), so ``ml_valid`` and ``ml_bit`` carry u\ :sub:`0`, u\ :sub:`1`, ... in order.

One buffer is enough, although the plan had two. Blocks start at least 10 iterations apart (120
cycles at NPAIR = 4), a block is sent in cycles 60 to 109 after its best state, and the next block
writes the buffer from its own cycle 40, that is 160 cycles or more after the previous best
state. An assertion checks that the buffer is never written while it is sent.

Clock gate
----------

The unit's flops run on their own gated clock, enabled by ``rst``, ``surv_we``, ``best_valid``
and its busy flags (pending write, trace active, sending, ``ml_valid``). Every
one-cycle flop output is among the busy flags, so the edge that clears it always comes. The
macros take the free clock, since each wrapper gates its macro by the chip enable.

Delay line
==========

Writes
------

Every accepted pair is registered with its number k modulo 512 and written one edge later to
``u_delay0`` (k even) or ``u_delay1`` (k odd) at address k div 2 modulo 256, as the low 11 bits of
the word. A write always has the macro in its cycle.

Fetch and start of array B
--------------------------

The pairs of the next iteration m of array B (pairs 5m to 5m+4) are fetched as soon as five
pairs are stored beyond those already fetched and the pair register is free. Reads go out one per
cycle in pair order, and a read waits one cycle when its macro is being written. Each macro
output is loaded into its slot of the 55-bit pair register one edge after the read. The register
is free again in the cycle of ``b_start``, because the first new pair reaches it two edges later.

The start rule uses a signed count, ``avail`` = accepted pairs - DELAY_STEPS - 5 (iterations
started). Iteration m may start when ``avail`` reaches 5, that is when pair 5m+4+DELAY_STEPS has
been accepted. ``b_start`` is loaded from the next value of ``avail`` (including the
``pair_acc`` of the current cycle), from the pair register being ready and from the same age
counter as array A, so:

- with pairs fetched, array B starts in the cycle after the ``pair_acc`` of pair 5m+4+DELAY_STEPS;
- two starts are never closer than ITER cycles, and ``b_run`` is high for exactly ITER cycles from
  each start.

At the even full rate ``b_start`` follows its pair by exactly one cycle (unit testbench, 6,000
pairs). Within the burst contract it follows by 1 to 6 cycles, and from a full input buffer by up
to 35 cycles, because array B cannot start more often than every ITER cycles.

Accesses at the full rate
-------------------------

Pairs alternate between the macros, so in one iteration at the full rate each macro gets at most
3 of the 5 writes and at most 3 of the 5 reads, 6 accesses in ITER cycles. Two writes to one macro are
at least 2 cycles apart, because ``pair_acc`` is high at most once a cycle, so a read waits at
most one cycle and the 5 reads of a fetch finish within 10 cycles, inside the ITER cycles between
starts. Nothing waits on the write side, so no pair is lost. Even with ``pair_acc`` in every
cycle (10 pairs into an empty input buffer) each macro is free in every second cycle. The line
holds 512 pairs, and at most DELAY_STEPS + 10 are live, which an assertion on the stored count
checks.

Top level
=========

``sova_dec`` holds the two array clock gates. Each enable is ``a_run | rst`` (``b_run | rst``),
with ``scan_en`` on the gate's test input, and the array's ``fresh`` input is a flop of that
enable on the free clock. The other gates (trace-back, delay line, path compare with the release
buffers, monitor, SRAMs) sit inside their units and are opened by ``rst`` and ``scan_en`` in the
same way. ``scan_out`` is tied to 0 and ``scan_in`` is unread until scan insertion rewires them.
The top elaborates at NPAIR = 2 only (see Latency as built).

Latency as built
================

The ML bits of a block must reach ``sova_pcu`` before array B starts the oldest iteration of the
block. Block q delivers bits 50q-95 to 50q-46 and its oldest iteration is m = 10q-19, whose five
bits are the first five sent. Measured at NPAIR = 4 in the top-level testbench:

===============================================================  ===========
event                                                            cycle
===============================================================  ===========
pair 50q+49 (last pair of iteration 10q+9) accepted              0
``a_start`` of iteration 10q+9                                   1
``best_valid`` of iteration 10q+9                                20
first ML bit of block q (bit 50q-95)                             80
fifth ML bit (bit 50q-91, end of iteration m)                    84
===============================================================  ===========

Array B starts iteration m one cycle after pair 5m+4+DELAY_STEPS = 50q-91+DELAY_STEPS is accepted,
which is DELAY_STEPS - 140 pairs after pair 50q+49. Five pairs take at least 12 cycles, so with
DELAY_STEPS = 175 array B starts 84 + 1 cycles after pair 50q+49 at the full rate, one cycle after
the fifth bit. We set DELAY_STEPS to 180, which gives 13 cycles of margin in every run of the
top-level testbench, including the runs at 6 pairs in 12, where acceptance follows array A's
frames. ``sova_pcu`` asserts the order on every ``b_start``.

The other stages of the latency belong to array B, the path compare and the release. When the
input buffer fills at 6 pairs in 12, pairs are accepted faster than 5 in 12 for a while, and array
B, which cannot start more often than every ITER cycles, falls up to 15 cycles behind its pairs,
as array A does. With DELAY_STEPS = 180 the top-level testbench passes every run from
LATENCY_STEPS = 256 on. The overrun run is the one that sets this figure, and all other runs pass
from 251. At 2.4 cycles a step 256 steps are 617 cycles including the release, within the
640-cycle limit.

At NPAIR = 2 the top-level testbench passes every run with L = 257, including the floods of the
overrun run, and the latency at the full rate is 1,030 cycles against 1,280. At NPAIR = 4 the
accept rule on buffer space breaks this margin: with the input buffer full, array A runs up to two
iterations (24 cycles) behind the accepted pairs, and the overrun run of the top-level testbench,
built with NPAIR = 4, stops on ``sova_pcu``'s check that the ML bits of an iteration arrive before
its start. A 4-pair build needs a longer delay line or a smaller accept limit, and is not built.

The units elaborate at NPAIR = 2 and 4, and the front unit testbenches run at both sizes. The top
level accepts only 2 until a 4-pair build passes every run. At any other value ``sova_dec`` stops
elaboration with a ``$fatal`` that gives this reason, which ends a Verilator build, the flow's
``read_slang``, the four-state check and an Icarus elaboration. Verilator treats the
elaboration ``$fatal`` as a warning, so a build with ``-Wno-fatal`` goes through and its
simulation stops at time 0 on a second ``$fatal`` with the same text.
