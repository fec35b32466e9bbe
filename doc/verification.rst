========================
sova_dec verification
========================

The top-level testbench drives ``sova_dec`` through its ports only and judges it against the
sova_dec interface specification and the reference model. It is written from the specification,
without looking inside the RTL, and it stands once as ``dut`` with no parameter override. Verilator
builds it, and each run is chosen by ``+test=NAME``. The expected bits come from the case vectors
in ``tests/cases``, which ``tests/gen_cases.py`` writes from the bit-exact model. A short four-state
simulation in Icarus checks that no control output is unknown after reset.

The bench reads NPAIR, ``iter_cycles``, ``IN_BUFFER_PAIRS``, ``SOURCE_BURST``, ``LATENCY_STEPS`` and
``RELEASE_CYCLES`` from ``sova_pkg``, so every pace, limit and figure follows the size that the
block is built at. The block is built at NPAIR = 2, where an iteration takes I = 20 cycles and the
full rate is one pair every 4 cycles. The figures below are those of NPAIR = 2.

How the bench judges
====================

Decoded stream
--------------

The bench records the ``clk`` edge at which every pair is accepted. L and R are the values of
``LATENCY_STEPS`` and ``RELEASE_CYCLES`` that the interface specification (section Decoded output)
takes from the shared constants package, at present L = 257 and R = 2. Bit k must be presented in
exactly the cycle that follows edge E + R, where E is the edge that accepted pair k + L. A bit that
comes early, late or without its pair fails the run, and so does a missing bit. Every presented bit
must equal the model's bit and reliability, and its frame flag must equal the one sent with pair k.
While ``dec_valid`` is low, ``dec_bit``, ``dec_rel`` and ``dec_frame`` must be 0, and ``scan_out``
must be 0 in every cycle in which ``scan_mode`` is low.

For every bit the bench finds the pair that was accepted R cycles before it. The distance in steps
is printed as ``FIGURE latency_steps``, and it must be the same for every bit of every run. Where
pair k and pair k + L both lie in one unbroken stretch at exactly the full rate (one pair every
4 cycles), the cycles from pair k to bit k count towards ``FIGURE latency_cycles``, which prints
the largest, 1,030 at present. The workload run prints ``FIGURE npair`` from the package and
``FIGURE cycles_per_bit`` as the cycles from bit 0 to bit m divided by m, where m is the largest
multiple of 5 below the bits presented. Both counts are whole, so the figure is exact (4.000 at
NPAIR = 2), and the run fails unless m bits take exactly m x I / 5 cycles.

Counters
--------

At the end of each stream the bench waits until every bit that the accepted pairs release has been
presented, takes a snapshot and compares the four counters and the two status flags:

- BITS equals the bits presented since the core reset.
- ERRORS equals the sum of the model's channel-error flags of those bits.
- OVERRUNS is 0, except in the overrun run.
- MISMATCHES equals the bench's own pattern check over the accepted pairs, with every
  configuration applied at the first frame mark after the core acknowledged it. Where the case's
  own pattern is programmed, this count must also equal the model's mismatch flags in the vectors.
- SYNCED is set exactly when a frame mark has been accepted since the core reset. CFG_APPLIED is
  checked where the order of transfers and marks decides it.

A snapshot taken while pairs flow must lie between the counts at the request and at the moment
SNAP_BUSY is seen clear.

Register interface
------------------

The AHB-Lite master samples the slave in the middle of every ``hclk`` cycle.
``ahb_hreadyout`` must be high and ``ahb_hresp`` low in every cycle, including reset, and
``ahb_hrdata`` must be 0 outside the data phase of a read. A shadow of ID, CTRL, RATE and PUNCT
follows every transfer that the slave takes, with byte lanes and forwarding, and every read of
those registers or of an unmapped address is compared with it. After an AHB reset the shadow
expects the four counters, SYNCED and CFG_APPLIED to read 0 until the next SNAP.

Clocks and inputs
-----------------

``clk`` runs at ``+period_ns``. ``hclk`` runs at 2.502 ns with a start offset of 0.377 ns, so its
phase against ``clk`` walks through a whole ``clk`` period every 625 cycles and the handshakes meet
every alignment. One run repeats the reset trials with ``hclk`` at 7.37 ns, because a ratio near
2 to 1 lets a fault in a held handshake value pass unseen. Inputs change in the middle of the
cycle of their clock. Whenever ``sym_valid`` is low the other ``sym_`` inputs carry random values.

A watchdog ends every run after a number of ``clk`` cycles set for that run (30,000 to 360,000,
about 1.5 times what the run needs), and every wait for a status flag or for the output has its
own limit.

Symbol source
-------------

The interface specification (section Symbol input) allows at most 5n/I + 2 pairs in any n
consecutive cycles. The bench keeps, after every edge, the largest value of I x pairs - 5 x cycles
over the windows that end there, and the source keeps to the contract while this stays within
2 x I. The symbol driver has these paces:

=============  ==============================================================================
pace           pairs
=============  ==============================================================================
full           one every I / 5 cycles (every 4 cycles), exactly the rate
burst          as fast as the contract allows for 30 cycles in every 40, so each stretch opens
               with 3 pairs in 4 cycles
random         each cycle with a chance of 7 in I (35 %), held back by the contract
sparse         one every 5 cycles
depuncturer    the pairs of a punctured case as a depuncturer sends them (below)
over           6 pairs every I cycles, 1.2 times the rate
surge          12 pairs in a row every 3 I cycles, below the average rate
flood          one every cycle
=============  ==============================================================================

The first four and the depuncturer keep to the contract. A slot of the first four that would break
it, after a change of pace, is skipped, while the depuncturer is never held back, and the bench
fails if a pair of these paces breaks the contract. After a stretch at over, surge or flood the
contract windows start again.

The depuncturer model takes the code rate's pattern of P pairs with T transmitted bits. Channel
bits arrive evenly at T bits every P x I / 5 cycles, with a random phase against ``clk``, and
each pair is sent at the first edge at or after the arrival of its last transmitted bit. The
bench prints, for each rate, the largest excess over the rate and the most pairs waiting in the
input buffer. In the run at NPAIR = 2 the excess is 0.75 pairs at rate 1/2, 1.25 at 2/3, 3/4
and 5/6 and 1.50 at 7/8, within the 1.5 pairs that the interface specification gives, and no more
than 5 pairs wait.

Input buffer
------------

The bench runs the recurrence of the interface specification (section Overrun) on its own
``sym_valid`` timing. It steps w, g and S once a cycle, resets them to 0, I and 0 with the core
reset, and accepts the pair of edge e when w(e) < 10. Pairs that the decoder ignores before it
opens do not enter the recurrence. An accepted pair gets the next number, and bit k is due R
cycles after the predicted edge of pair k + L, so a pair that the core takes or drops against the
prediction shifts every later bit and fails the run. A predicted drop at a pace that keeps to the
contract fails the run, because the specification says that such a source never loses a pair.

Runs
====

The twelve runs together take about 6 s of RTL simulation and 231,000 ``clk`` cycles in the
longest run. Every run starts with both resets. A stream after a core
reset is programmed again before its first pair, except in ``reset_core``, where the stream
resumes at the first allowed edge and the defaults already give its rate 1/2 pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Case ``work``, 12,500 pairs at the full rate with the 7/8 pattern programmed first. Every
       bit, OVERRUNS at 0, a snapshot in flight every 500 bits and one at the end. Prints NPAIR,
       cycles per bit (4.000) and the latency in cycles (1,030).
     - throughput, R1, R9, R15, R17; activity for power
   * - ``rates``
     - Six cases, each after a core reset with its own pattern. ``clean12`` first, 2,000 pairs at
       mixed pace with a PERIOD of 0 and only position 0 of the masks set, so that any period
       other than 1 would flag its pairs. Then ``r12``, ``r23``, ``r34``, ``r56`` and ``r78``:
       10,000 pairs from the depuncturer at the full average rate, then 1,000 pairs in chunks of
       200 at full, burst, random, sparse and full pace. Every bit, OVERRUNS at 0.
     - every code rate at the full rate, R14, pattern check
   * - ``lowrate``
     - Case ``r56``. A gap of 40 to 189 cycles after each of 160 pairs in a row from pair 250,
       which meets every alignment of iterations, of the 20 cycles of an iteration and of the
       halves of the segment buffer. Then a stall of 3,000 cycles with an exact snapshot in it,
       and bursts and short gaps.
     - R11, gaps and a long stall
   * - ``overrun``
     - A noise-free code word from the bench above the contract, at flood, surge, over and in
       bursts of 16, once in mid-stream and once from the first pair after a core reset. Every
       drop predicted, OVERRUNS equal to the drops (see Overrun below).
     - R1, R14
   * - ``ambiguous``
     - Two code words from the bench that differ only in erased bits, 1,500 pairs at the full rate
       and, after a core reset, 1,200 pairs at mixed pace (see Two code words below).
     - choice of the best state
   * - ``reset_core``
     - ``rst_n`` during a 2,500-cycle gap, with junk pairs at edges 1 to 3 and the stream from edge
       5 in the early case. ``rst_n`` in mid-traffic with junk at edges 0 to 3 and the stream from
       edge 4 in the late case. A write and read-back of PUNCT in the first ``hclk`` cycle after
       each rise. Then a reset with no pair, whose snapshot must be all zero with SYNCED and
       CFG_APPLIED clear. Then the 7/8 pattern is sent, the core is reset and a rate 1/2 stream
       follows with no new transfer, which must run under the defaults with CFG_APPLIED clear.
       Last, ``scan_mode`` is raised and the core is reset with it high, once before a stream and
       once after 600 pairs in mid-traffic, with the stream from edge 1 after each rise.
     - R2, R12, core reset, opening, reset bypass
   * - ``reset_ahb``
     - Case ``corrupt`` at random legal timing. ``ahb_hresetn`` twice in mid-traffic. Reads in the
       first cycle after the first reset return the defaults and zero counters, and a write in the
       first cycle after the second is read back at once and again.
     - R3, AHB reset alone
   * - ``ahb``
     - IDLE, BUSY and unselected transfers ignored. Back-to-back reads and writes, read in the data
       phase of a write to the same and to another register, writes to ID. Byte and halfword
       writes on every lane, sub-word reads. HREADY low from another slave around writes and
       reads. 21 unmapped addresses up to 0xFFC. CFG_BUSY and SNAP_BUSY seen set. Then a stream of
       ``r34`` and CLEAR.
     - R4, R10
   * - ``cdc_reset``
     - ``rst_n`` 1, 3 and 6 ``hclk`` cycles into a snapshot, and ``ahb_hresetn`` 0 and 3 cycles into
       one. ``rst_n`` 0 and 2 cycles into a configuration transfer, and ``ahb_hresetn`` 0, 2 and 5
       cycles into one. A snapshot and a transfer started while the core is held in reset (see
       Resets in the middle of a transfer below).
     - R8
   * - ``cdc_reset`` with ``+hclk_ns=7.37``
     - The same trials with ``hclk`` at 7.37 ns, so that every handshake meets another ratio of
       the clocks.
     - R8
   * - ``frames``
     - Case ``frames`` (marks at 0, 100, 101, 250, 777 and 2001, five corrupted flags) with the 3/4
       pattern. Then again with the masks swapped between marks 250 and 777, written as three
       back-to-back writes so that two arrive while the first transfer is busy, and CHECK cleared
       between marks 777 and 2001.
     - frame marks, reconfiguration while decoding
   * - ``extreme``
     - Cases ``extreme`` (saturated and weak values, at the full rate) and ``corrupt`` (40 pairs
       with flags against the pattern).
     - limits of the arithmetic, mismatch count
   * - four-state run
     - Icarus after both resets, with every input defined, for 330 pairs and two passes over every
       register (see Four-state run below).
     - reset of every control output

Overrun
-------

The bench predicts every drop with the recurrence (see Input buffer above). OVERRUNS must equal
the pairs sent minus the pairs accepted, each stretch above the contract must drop at least one
pair, and every accepted pair is numbered and timed as in any other run.

Without the model in the bench, the decode of a noisy stream with pairs taken out cannot be
predicted. The overrun run therefore encodes random bits itself and sends the code word without
noise, at soft values 0 and 15. The bench knows at each edge whether the pair will be accepted.
An accepted pair carries the next code word pair, and a dropped one carries random values and
leaves the encoder as it is. The accepted pairs then form a code word, which the model decodes to
its input bits with reliability 63 and no channel error (``test_decoder.py`` checks this on three
random words), so the bench expects the input bit of accepted pair k. A dropped pair that the core
took would spoil the decode.

The first stream has a random frame flag on one pair in eight. It sends 400 pairs at the full rate,
150 at flood, 480 at surge, 600 at over, and 60 bursts of 16 pairs with gaps of 40 to 99 cycles,
which meet the 20 cycles of an iteration at every phase and the trace-back blocks at many. After a gap of 60 cycles
600 pairs follow at the full rate. It drops 105, 18, 97 and 70 pairs in the four stretches. The
second stream follows a core reset and has no frame flag. It starts with 60 pairs at flood and
240 at over, so pairs are dropped before any bit leaves and only the overruns open the monitor's
clock gate, and 600 pairs follow at the full rate. It drops 35 and 41 pairs.

Two code words
--------------

The trace-back starts from the best state of the newest iteration. On ordinary streams a path from
any other state meets the winning path within a few constraint lengths, far inside the 95 steps
that are traced before the first decoded bit, so no case vector shows a wrong choice of the best
state. The ambiguous run sends streams in which two paths never meet.

The bench draws random input bits u and sends their code word without noise under the rate 1/2
configuration, at soft values 1 and 14. From pair 60 on, a second input differs from u by the
pattern 0101111110111, repeated. Every code bit in which the two code words differ is erased and
carries a random soft value, which erases about 15 % of the code bits. The first such bit is sent
for u, so u leads by 13. Both paths keep the least metric in their own states, and a trace-back
from a state other than the best one returns the second word's bits for about a quarter of the
states. The soft values 1 and 14 make every metric grow by about 1.7 a step, so the best metric
passes the 512 and 1024 points of the modulo compare about every 300 steps.

The model decodes such a stream to u with reliability 63 and no channel error. We checked this on
300 random streams of 1,200 to 2,000 pairs. The bench therefore expects the input bit of pair k,
reliability 63, ERRORS at 0 and a MISMATCHES count from its own pattern check, since every pair
with an erased bit mismatches the rate 1/2 pattern.

Resets in the middle of a transfer
----------------------------------

The bench can only see a configuration through the mismatch count of the frames that use it. The
configurations are chosen so that each candidate gives its own count on an ``r78`` stream. The
inverse masks make every pair mismatch, the defaults mismatch 6 pairs in 7 and the 7/8 pattern
none, and a torn pattern gives another count in nearly every case.

- ``rst_n`` during a snapshot. The counters are first captured exactly (BITS 255). The values read
  after SNAP_BUSY clears must be either that capture in all four counters and both flags, or all
  zero.
- ``ahb_hresetn`` during a snapshot. The counters read 0 in the first cycle after the reset and
  still 0 sixty cycles later. The next snapshot must return the exact counts.
- ``rst_n`` during a configuration transfer that carries the inverse masks. The stream after the
  reset must follow the inverse masks, the defaults or the 7/8 pattern throughout.
- ``ahb_hresetn`` for one or two cycles during the same transfer, in mid-traffic. One frame mark
  is placed right after the reset, and from it the stream must follow the 7/8 pattern, the inverse masks or the defaults.
  Once CFG_BUSY has cleared, a second mark must apply the defaults, which the slave sends after
  its reset.
- A snapshot and a transfer of the inverse masks that start one ``hclk`` cycle after ``rst_n``
  falls, with ``rst_n`` held for 16 cycles. The interface specification leaves no choice here. The
  snapshot must return the cleared counters, and the stream after the reset must follow the
  inverse masks.

Four-state run
==============

``tests/xcheck/run_xcheck.py`` elaborates the RTL with Yosys into plain Verilog, because Icarus
cannot read the RTL's unpacked array parameters. Assertions are left out, and the clock-gating
cell and the two SRAM macros stay as instances of small behavioural models. The bench in
``tests/xcheck`` holds every input at a defined value, asserts both resets, and from the fourth
``clk`` edge after their release checks ``dec_valid``, ``dec_bit``, ``dec_rel``, ``dec_frame``,
``scan_out``, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` for X or Z in every cycle. It
reads every register, sends 330 pairs, one every 4 cycles, which keeps to the contract at NPAIR 2
and 4, so that bits released from the SRAMs are checked too, takes a snapshot and reads every register again. The script then runs the same bench
with ``rst_n`` never asserted, which must fail, and it exits non-zero unless the first run passes
and the second fails.

Readings of the specification
=============================

Where the interface specification leaves a choice, the bench takes the reading below.

- A bit presented "in the cycle that follows edge E + R" is driven by edge E + R and seen before
  edge E + R + 1.
- After ``rst_n`` falls between edges F and F + 1, bits of the old stream may still appear up to
  the cycle after edge F + 2, and ``dec_valid`` must be low from the cycle after edge F + 3 until
  bit 0 of the new stream.
- The late synchronizer outcome is emulated by raising ``rst_n`` just after an edge while the
  source counts that edge as the first after the rise. In both outcomes a pair at the decoder's
  edge 4 is pair 0 and pairs at edges 1 to 3 are ignored.
- "The first cycle after ``ahb_hresetn`` rises" is the cycle in which it goes high, so the first
  transfer's address phase ends at the first edge that samples it high.
- A snapshot cut by ``rst_n`` may return the capture from before the reset or the cleared
  counters. A configuration that the core received but had not applied when ``rst_n`` came is not
  specified, so the 7/8 pattern is accepted there as well.
- ``ahb_haddr[11:6]`` is decoded in full, so every address from 0x024 to 0xFFC reads 0.
- Pairs that the decoder ignores before it opens do not count towards the source contract, and
  after a stretch that breaks the contract its windows start again. A source that keeps to the
  contract from the core reset on never has more than 6 pairs waiting, which the unit bench of
  ``sova_in`` checks in every cycle.
- A depunctured pair whose last bit arrives between two edges is sent at the later one.
- RATE may read back a written PERIOD of 0 as 0 or as 1.
- With ``scan_mode`` high and ``scan_en`` low the core runs as in ``func``, except that ``rst_n``
  acts as the internal reset. ``dec_valid`` must then be low from the cycle after edge F + 1, and
  the pair at the first edge after ``rst_n`` rises is pair 0. ``scan_out`` is not judged while
  ``scan_mode`` is high, because in the netlist it shows the chains.

RTL assertions
==============

Every unit carries its own checks, in the section marked CHECKS. They run in every bench run and
stop it when they fire, and signoff leaves them out of the mutants and the netlists. From a random
start the reset synchronizer's flops are unknown too, so the internal reset can stay low for the
first edges while the rest of the state is random. The checks of ``sova_in``, ``sova_dly`` and
``sova_pcu`` therefore judge only after the first ``clk`` edge at which the internal reset was
high, through a flag that starts at 0 and serves the checks alone. After that edge they judge as
before. Without the flag, the three checks below fired in the first nanosecond of a run from some
random starts. Each was seen to fire after the reset once a local edit, never committed, gave it a
bad state. The runs were repeated at NPAIR = 2, with the state of every flop zero and random:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - local edit and run
     - seen
   * - ``sova_in``, more than 10 pairs waiting
     - a pair is accepted even when 10 wait, ``overrun``
     - fires at 2,081 ns, in the first flood, from a zero and from a random start
   * - ``sova_dly``, array B 256 or more pairs behind
     - array B never starts, ``sova_dly`` alone with a source at the contract
     - fires at 2,178 ns, from a zero and from a random start
   * - ``sova_pcu``, two stages finish a row in one cycle
     - stage 0's finish also drives stage 4's, ``workload``
     - fires at 1,014 ns, from a zero and from a random start

The checks of ``sova_tbu``, ``sova_rmu`` and ``sova_pcu_queue`` still judge from the first edge.
From some random starts ``sova_tbu`` reports a row address of 127 and ``sova_rmu`` an unreleased
bit overwritten, in the first cycle, before the reset has acted.

Mutants
=======

signoff draws 30 mutants over the RTL and 20 more in control logic, and a mutant is caught when
one run fails or hangs. The run at NPAIR = 2 catches 28 of 30 over all modules and 18 of 20 in
control logic, against bars of 26 and 14, with 94.3 % of lines and 93.3 % of branches covered.
``lowrate`` catches a constant of a branch-metric unit (signoff's mutant 11), and ``reset_core``
catches a configuration flag stuck in the input unit (mutant 100).

The acknowledge chain of the reset synchronizer without its asynchronous clear (mutant 21)
changes nothing that the twelve runs of the top-level bench can see. The extra bench
``tests/bench/sova_dec_reset_tb.sv`` of the top catches it. It fills OVERRUNS, writes SNAP and
drops ``rst_n`` 7.3 ns after the write's data phase, 0.2 ns before the ``hclk`` edge that would
sample the acknowledge, and expects the snapshot to complete after the core reset with the
cleared counters. A second offset, 9.0 ns, expects the counters from before the reset, as the
interface specification gives for an acknowledge that has reached the AHB side. Four clk phases
run at 7.3 ns, and the mutant fails at three of them. signoff counts the extra bench for coverage
and mutants but not at a release, where the twelve runs alone catch 27 of 30.

The SRAM models load the read data on a write with the word from before the write, as the kit's
behavioural model does (design review, F1). With them ``ahb`` catches the delay line's capture
enable stuck at 1 (mutant 6), which survived the earlier models, at the first decoded bit of its
``r34`` stream (reliability 0 against 8). The write enable of delay macro 0 stuck at 1
(mutant 20), which the earlier models caught, now survives. Every other mutant of the draw has
the verdict that it had with the earlier models.

The survivors below were studied one by one. None of them changes what the ports show within the
specification and the macro models, so they have no test. The probes were a copy of the bench,
never committed, that read the named signals in all 12 runs. Mutant 20 follows from the order of
the delay line's accesses and had no probe.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - mutant
     - change
     - why no run sees it
   * - 20
     - ``sova_sram_256x32`` of ``u_delay0``, ``we_in`` stuck at 1, so every read of that macro
       also writes the last accepted pair at the read address
     - Pair k is written once, read once in pair order, and its word is next written by pair
       k + 512. Both counts restart at 0 with a core reset. The read returns the word from before
       the edge, so it is correct, and the word that the extra write spoils is never read again.
       The earlier models caught this mutant because their read data did not change on a write.
   * - 28
     - ``sova_csr``, the settle count runs 4, 2, 0 instead of 4, 3, 2, 1, 0
     - The count holds the configuration and snapshot handshakes after ``ahb_hresetn`` until the
       core has taken a request that the reset cut short. That request rose at least one ``hclk``
       cycle before the reset edge, and the core takes it within three ``clk`` cycles of its
       rise, which is before the first ``hclk`` edge after the reset. The shorter count still
       waits until the third edge. The two counts differ only for an ``hclk`` period below about
       0.94 ns, far from the specified 2.5 ns.
   * - 93
     - ``sova_pcu``, ``early_begin`` without ``!sweep_active``
     - The mutant acts only in a sweep cycle in which the next segment lacks nothing but its last
       odd row. A sweep takes 24 cycles, while array B needs at least 64 cycles for the 16 steps
       of a segment at NPAIR = 2, so the next segment is never that far ahead. A probe found no
       such cycle. At NPAIR = 2 the frame, not the row, is the last condition of every sweep, so
       ``early_begin`` itself is never true, and coverage lists its two branches in ``sova_pcu``
       as unreached.
   * - 102
     - ``sova_reu``, ``row_write`` reset to 1
     - One survivor write goes out in the first cycle after the reset, while array A's fresh flag
       is still high. The reset leaves array A at phase 0 and the trace-back's write pointer at
       bank 0 and slot 0, so the write lands in a row of slot 0, and iteration 0 writes every row
       of that slot again before any trace-back reads it.

Not covered
===========

- Counter saturation at 0xFFFFFFFF needs 4 x 10^9 events and is not simulated.
- NPAIR = 4 is not built, and the top-level runs are judged at NPAIR = 2 only. The unit benches
  of the input unit and the delay line run at both sizes.
- The metastable outcome of the reset synchronizer is emulated, not simulated.
- Scan shift is left to its own script. The bench holds ``scan_en`` low, and raises
  ``scan_mode`` only at the end of ``reset_core``.
- Gate-level runs, coverage and mutants are run by signoff on this bench. R5, R6, R7 and R13 are
  covered by signoff and by RTL assertions, not by the bench.
