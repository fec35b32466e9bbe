==================================================
Back units: path compare, release and monitor
==================================================

The back half turns array B's decisions and the ML bits into soft bits. ``sova_pcu`` writes
each step's 64 decisions into the competitor banks and keeps the metric difference of the ML
state, then sweeps every segment of 16 positions backward with 32 live competitor traces.
``sova_rmu`` holds the results of three segments and releases bit k a fixed number of cycles
after pair k+L is accepted. ``sova_mon`` counts presented bits, channel errors, overruns and
mismatches. The arithmetic is the sova_dec specification's (Arithmetic, Reliability, Output and
Monitor), and the release rule is the interface specification's (Decoded output). Cycle numbers
count rising edges of ``clk``, and "cycle E" is the cycle that follows edge E.

Connections
===========

Besides the contract ports, the three units are joined by these signals.

================  =======  =====  ====================================================================
signal            from     width  meaning
================  =======  =====  ====================================================================
``gclk``          pcu      1      gated clock of the PCU, also clocks the RMU buffers
``flags_valid``   pcu      1      one pulse per iteration of array B, the cycle after ``b_start``
``flags``         pcu      25     step i of that iteration in bits 5i+4 to 5i: frame, erase1, erase0,
                                  hard decision of soft1, hard decision of soft0
``res_valid``     pcu      1      two results of a sweep, from flops through the last three minimum
                                  levels, so the RMU registers them
``res_pair``      pcu      3      positions a+2p+1 and a+2p of the segment, p = 7 down to 0
``res_bit``       pcu      2      ML bits of those positions, upper position in bit 1
``res_rel``       pcu      12     their reliabilities, upper position in bits 11:6
``rel_valid``     rmu      1      a bit was presented, same cycle as ``dec_valid``
``rel_check``     rmu      1      the bit is bit 6 or later, so m(k) is defined
``rel_bit``       rmu      1      u(k)
``rel_state``     rmu      6      m(k), u(k-1) in bit 5
``rel_hard``      rmu      2      hard decisions of pair k (soft1, soft0)
``rel_erase``     rmu      2      erasure flags of pair k (erase1, erase0)
================  =======  =====  ====================================================================

``sova_rmu`` takes both the free ``clk`` (release counter, pointers, port flops) and ``gclk``
(buffers). Its ``scan_en`` is unused because it has no gate of its own.

Competitor banks
================

Row r holds the 64 decisions of step r+6 in state order, the row that decides bit r. Rows go to
``u_cmp0`` (r even) and ``u_cmp1`` (r odd) at address r div 2 modulo 128, so the banks together
hold 256 rows. Steps 0 to 5 are written as rows -6 to -1 (addresses 125 to 127), which no sweep
reads, so there is no special case at the start of the stream.

Each of the five stages of array B has its own row buffer (``sova_pcu_stage``). A beat writes the
two decisions of each lane at states j and j+32. In the last beat of a step the row leaves
combinationally with that beat's decisions merged in, and goes in the same cycle to the row ring
and to its bank. Stages 3 and 4 finish their step in the first phases of the next frame
(stages 2 to 4 at NPAIR = 2), so the row of step 5n+4 is complete only once iteration n+1 has
started. Rows always finish one at a time and in step order, which assertions check.

A sweep read has the bank first. A finished row that meets a read, or an older row already
waiting, goes into that bank's queue (``sova_pcu_queue``, six rows), and the queue drains one
row per cycle when the bank is free. The unit runs reached five rows in a queue at most.

==============================  ===============================================================
bank use per segment            cycles
==============================  ===============================================================
sweep reads, each bank          23 (rows a+45 down to a, two a cycle)
row writes, each bank           8
segment time at the full rate   64 at NPAIR = 2, so each bank is busy 31 cycles in 64 (48 %);
                                38.4 at NPAIR = 4 (81 %)
==============================  ===============================================================

ML bits and metric differences
==============================

The ML bits arrive in order on ``ml_valid``. They wait in a 128-bit shift FIFO that starts with
six zeros for u(-6) to u(-1). At each ``b_start`` of iteration n the eleven oldest bits, u(5n-6)
to u(5n+4), are copied into one of two window registers and five bits leave the FIFO. Two windows
are live because stages 3 and 4 are still on iteration n when n+1 starts. An assertion checks the
front's promise that u(5n+4) is in before ``b_start`` of iteration n. The unit runs reached 101
bits in the FIFO.

Stage s of iteration n works on step t = 5n+s and takes m(t+1) from its window. In the beat where
a lane carries butterfly m(t+1)[4:0], the stage keeps Delta(t) of state m(t+1), the lane's high
or low half by m(t+1)[5]. That is D(r) for r = t-6. With the row, the ring of the last 64 rows
stores D(r) and u(r+6) (``ring_diff``, ``ring_bit``, split by parity like the banks).

Sweeps
======

Segment [a, a+16) covers rows a+46 down to a. Its 47 traces start at rows a+46 to a, and trace r
steps back from row r-1 on, so row a+46 itself is never read.

Start
-----

The sweep of segment a starts when

- rows up to a+45 are in the banks (even rows up to a+44, odd rows up to a+45), and
- array B has begun the frame in which it finishes step a+52, that is 5 x (iterations started)
  >= a+53+SPILL, where SPILL is the number of stages that end their step in the next frame (2 at
  NPAIR = 4).

D(a+46) from step a+52 is needed only for row a+15, as the value of the trace that leaves there,
so it is read from the ring again in issue cycle 16 instead of being waited for. At NPAIR = 4 every
stage ends its step within 12 cycles of its frame's start, in time for that read. At NPAIR = 2
stages 0 and 1 end too late, so there the sweep also waits for D(a+46) (``LATE`` = 0).

When row a+45 is the last thing missing, the sweep starts in the cycle in which it finishes: bank
1 takes the write, and the row goes straight into the upper row register (``early_begin``).

Schedule
--------

A sweep has 24 issue cycles, T to T+23, and the next sweep can start at T+24.

===============  ====================================================  =======================
cycle            work                                                  rows
===============  ====================================================  =======================
T+p, p < 23      read both banks at address a/2+22-p                   a+45-2p (bank 1),
                                                                       a+44-2p (bank 0)
T+p              read D and u of the step from the ring, into flops    
T+p+1            step p: every trace steps back through rows R and     R = a+47-2p, R-1
                 R-1, traces R and R-1 start, compares with u(R),
                 u(R-1) go to flops
T+p+2            minimum of 32 (33 for row R) in trees of eight        
T+p+3            last three levels, straight into the RMU buffer       
===============  ====================================================  =======================

Step 0 has no reads: its upper row a+47 belongs to no trace, and its lower row only starts trace
a+46. Results for rows a+15 to a come from steps 16 to 23, two positions per cycle, newest first,
so bit a is in the RMU's input in cycle T+26.

Traces
------

Trace r lives in slot r mod 32 (``sova_pcu_trace``), so slot 2k+1 holds traces that start on odd
rows and slot 2k those on even rows, and a step replaces one pair of slots. In the step for rows R
and R-1, slot R mod 32 takes trace R and slot (R-1) mod 32 takes trace R-1 from trace R+31, which
is compared at row R first. Its value goes to a separate leaving register for row R's minimum.
For step 16, where the leaving trace is a+46, that register takes D(a+46) from the late ring read.

Two rows a cycle would chain two 64:1 muxes through each trace. Instead the lower row is read at
both successors {c[4:0], 0} and {c[4:0], 1} of the state c (two 32:1 muxes on bits that are
already known) while the upper row's 64:1 mux runs, and the upper decision picks one. The loop
from a trace's state back to itself is one 64:1 mux and two 2:1 levels. The rows are registered
after the macros, so the 218 ps clock-to-output of the SRAM is not in that loop.

Bits near the start of the stream need no special case: every row a sweep reads is at least 0
and has been written since reset, which assertions on row tags check for every read.

Segment buffer and release
==========================

Buffer
------

``sova_rmu`` holds three segments, 48 entries of {u, rel}, and writes a sweep's pair of results
at entries 16 x (segment mod 3) + 2p and 2p+1. The write segment advances after pair 0.

A sweep runs as soon as its rows are in, so after a long pause in the input it can finish while
the segment that shares its buffer part is still waiting for pairs. With two segments, the sweep
of segment a+32 needs only pair a+86+DELAY_STEPS, while bit a+15 leaves at pair a+15+L, so any L
above DELAY_STEPS+71 lets it overwrite unreleased bits. With three segments the sweep of a+48
needs pair a+100+DELAY_STEPS at least, and no entry is overwritten while L <= DELAY_STEPS+85, which
an elaboration check enforces. An assertion fires on any write to an entry whose bit has not left,
and another on any release of an entry that has not been written (or is not written in that very
cycle).

Release
-------

``pair_acc`` is registered on the free clock (``accepted``). A lead counter counts the first L
accepted pairs, and from then on every ``accepted`` releases the next bit: the port flops load
``dec_valid`` = 1 and the bit, its reliability and its frame flag at the next edge, and load zeros
in every other cycle. Pair k+L accepted at edge E therefore shows bit k in cycle E+2, so
RELEASE_CYCLES = 2. A bit that the sweep delivers in the cycle of its release is taken from
``res_*`` directly, so a result in cycle X can leave in cycle X+1.

Pair flags (frame, erasures and hard decisions) come with ``b_start`` and wait in a ring of 20
iterations of 25 flag bits until the release. They are flops, not spare SRAM bits: the competitor
rows have none. Twenty iterations cover the 77 steps between the delay line and the release with
room to spare, and an assertion checks that no unreleased flags are overwritten.

The monitor gets, with every presented bit, u(k), m(k) from a shift register of the last six
released bits, the pair's flags, and ``rel_check`` = (k >= 6).

Latency
=======

Bit a is the last of its segment to be ready, because it needs the whole sweep. The sweep waits
for a pair that lets array B begin a frame, so the budget depends on which stage finishes step
a+52, s = (a+52) mod 5. The chains below were taken from a unit run at the full rate, counted
from the ``pair_acc`` cycle of that pair to the cycle in which the result of bit a is at the RMU.

====  ===========================  =====================================================  ======
s     pair waited for              what starts the sweep                                  cycles
====  ===========================  =====================================================  ======
0     a+56+DELAY_STEPS             row a+45 (stage 4, ends in the next frame)             32
1     a+55+DELAY_STEPS             row a+45 (stage 0)                                     37
2     a+54+DELAY_STEPS             row a+45 (stage 1)                                     38
3     a+58+DELAY_STEPS             frame that finishes step a+52 (stage 3)                28
4     a+57+DELAY_STEPS             row a+45 (stage 3, ends in the next frame)             29
====  ===========================  =====================================================  ======

Each chain is one cycle to ``b_start``, the stage's beats up to the row, and 26 cycles of sweep.
Bit a is read out one cycle after the ``pair_acc`` of pair a+L, so with pairs as early as the
source limit allows (n pairs after a given one take at least 12 floor(n/5) + (n mod 5) cycles),
L must cover the pairs of the table plus the pairs that fit in the cycles of the chain. With
DELAY_STEPS = 180 that gives 251 for s = 0, 3 and 4.

The search in the unit bench agrees: over 312 runs at NPAIR = 4 (bursts of five, even spacing,
random spacing, gaps of 400 to 412 cycles after every 29th, 41st and 83rd pair, and ML bits early
or just in time) the least margin by stage was 5, 1, 1, 0, 0 cycles at L = 251, and L = 250
failed on stage 0 by 3 cycles.

An overrun makes it worse. While the input buffer fills, pairs are accepted faster than 5 in 12
cycles, and array B, which starts at most every ITER cycles, falls behind its pairs. Bursts of
one pair a cycle (12 to 400 cycles long) need L = 257, where the least margin is 2 cycles. At 256
stage 0 misses by one cycle. The interface rule holds for every accepted pair, so we set:

==================  =====  ==============================================================
constant            value  reason
==================  =====  ==============================================================
``LATENCY_STEPS``   257    251 within the source limit, 257 with bursts into a filling input
                           buffer, at DELAY_STEPS = 180
``RELEASE_CYCLES``  2      ``pair_acc`` is registered once, then the port flops load
==================  =====  ==============================================================

The plan's 245 steps assumed a delay line of 175 steps and an iteration for every 5 pairs, with no
frame spill. As built, the back half needs 71 steps beyond DELAY_STEPS within the source limit,
against the plan's 70, and 77 with overruns. At 2.4 cycles a step, 257 steps are 617 cycles,
plus the release and the input flop: the top-level testbench, run with these two values, measures
619 cycles at the full rate (limit 640). Every step of DELAY_STEPS moves L by one. At NPAIR = 2, L = 257 leaves at least 8
cycles of margin in every unit run.

Monitor
=======

``sova_mon`` has four 32-bit counters that saturate at all ones and clear at ``rst``. For a
presented bit with ``rel_check``, the code bits are re-encoded from {u(k), m(k)} with 171 and 133,
and each of soft0 and soft1 that is not erased adds one error when its hard decision differs. A
``cnt_clear`` pulse clears all four counters and counts the events of its own cycle, so no event
is lost at a clear. The counters run on their own gated clock, enabled by ``rst``,
``cnt_clear``, ``rel_valid``, ``ovr`` and ``mis``.

Clock gates
===========

``sova_pcu`` holds the gate of the PCU and the RMU buffers. It is enabled by ``rst``,
``b_start``, any ``b_st_valid``, ``ml_valid``, and the busy terms: a finished row, a queued row, a
sweep running or ready, and every one-cycle flag of the pipeline (reads, steps, compares,
``res_valid``, ``flags_valid``). ``scan_en`` goes to the gate's test input. The competitor macros
take the free clock, since each wrapper gates its macro by its chip enable.

Size and timing estimate
========================

We synthesised the three units with Yosys and ABC on the LVT slow-corner libraries and repaired
the netlist in OpenROAD without placement, so wires are not included and the figures are
estimates.

==============  ======  =====  ==========================  ===================================
unit            cells   flops  cell area (um2, no macros)  notes
==============  ======  =====  ==========================  ===================================
``sova_pcu``    23,100  2,640  2,720                       32 traces are 269 cells each
``sova_rmu``     3,900    898    543
``sova_mon``       800    128    100
==============  ======  =====  ==========================  ===================================

At 1.25 ns with 38 ps uncertainty and 300 ps assumed for array B's outputs, the worst path is +83
ps, from ``b_st_valid`` through the last beat to the queue and ring write enables. One trace's
loop takes 440 ps on its own. The first synthesis had a chained minimum and an adder in front of
the ring read muxes (-698 ps), so the minimum is now built as trees and the sweep's ring and bank
indices are counted in registers. The half index falls by one in every issue cycle, even from one
sweep to the next, because a sweep has 24 issue cycles and moves a/2 on by 8 modulo 32.

Unit testbench
==============

``tests/unit/back`` drives the three units and the real ``sova_dly`` from a behavioural trellis
(``make -C tests/unit/back``, about 40 s on 3 threads). The bench computes the decisions and
metric differences of every step, takes the ML bits from one trace over the whole stream, and
computes each reliability by the specification's rule. Array B's stream follows the array's
schedule tables (``sova_acs_pkg``), lane by lane and with the frame spill, on the gate that
``b_run`` opens. ML bits arrive either early or just after the previous ``b_start``. The bench
checks every ``dec_*`` value and its cycle, that ``dec_*`` is 0 between bits, and the four
counters in every cycle, with random ``ovr``, ``mis`` and counter clears.

=========  ================================================================  ============
NPAIR      run                                                               least margin
=========  ================================================================  ============
4          bursts of five, 7,000 pairs, 400-cycle gap after every 83rd pair   13
4          the same with 407-cycle gaps and late ML bits                     13
4          bursts of five, late ML bits, counter clears                      20
4          even spacing, 170-cycle gaps after every 37th pair, clears        13
4          random spacing, 900-cycle gaps after every 53rd pair              16
4          one pair in 10 to 60 cycles                                       516
4          overrun bursts of 45 cycles                                       2
2          bursts of five, gaps after every 83rd pair                        33
2          random spacing, late ML bits                                      37
2          overrun bursts of 90 cycles                                       10
=========  ================================================================  ============

The units as Yosys reads them (``read_slang``, ``proc`` and the mutant check's clean-up passes)
pass the seven NPAIR = 4 runs of the same bench, which matters because the mutant check simulates
that form.

A gap every 83 pairs lands on every alignment modulo 80, the period of segments (16) and
iterations (5) together, which is where a sweep can run ahead of the release. We checked that the
bench fails on wrong lines: without the XOR that turns m(r+6) into the competitor state, bit 4
already comes out with reliability 26 instead of 17. With a two-segment buffer and L = 256 the
overwrite assertion fires in the gap run.
