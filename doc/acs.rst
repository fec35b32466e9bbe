===================================
ACS array and register exchange
===================================

``sova_acs_array`` runs the add-compare-select recursion of the 64-state trellis in place. It has
five stages of NPAIR butterflies. Stage s (0 to 4) computes trellis step 5n+s of iteration n, and
the last stage feeds stage 0 of iteration n+1. Switch-and-delay networks join the stages and hold
each metric until the next stage needs it. Arrays A and B are both this module. Array B leaves the
survivor and best-state outputs open, so synthesis removes its register exchange. The arithmetic
is the one of the sova_dec specification, section Arithmetic, bit for bit.

Cycle numbers below count the cycles that the array's gated clock runs, from cycle 0, the cycle
in which ``start`` is high.

Frames
======

The parent opens the array's clock gate for exactly ITER = 32/NPAIR + 4 cycles from each
``start``, that is 12 cycles at NPAIR = 4 and 20 at NPAIR = 2. It then starts the next frame at
once or closes the gate. The five pairs of iteration n come with ``start`` and are registered at
that edge, so the array never reads ``pairs`` in any other cycle. Work of an iteration that does
not fit into its own frame runs in the first cycles of the next one. A gap between frames stops
the clock and changes nothing.

=================  =====  ==================================================================
port               width  function
=================  =====  ==================================================================
``clk``            1      the array's gated clock
``rst``            1      synchronous reset, active high, with the gate forced open
``fresh``          1      the edge that began this cycle clocked the array
``start``          1      cycle 0 of a frame
``pairs``          55     pair of step 5n+i in bits 11i+10 to 11i, valid with ``start``
``st_valid``       5      stage s gives NPAIR butterflies of step 5n+s this cycle
``st_bfly``        25 N   butterfly index j of stage s, lane l, in bits 5(sN+l)+4 to 5(sN+l)
``st_dec``         10 N   decisions of states j (bit 0) and j+32 (bit 1)
``st_delta``       60 N   metric differences of states j (bits 5:0) and j+32 (bits 11:6)
``surv_we``        1      one survivor row of the current output iteration
``surv_row``       3      row 0 to 7 of that iteration
``surv_data``      40     partial path of state ``surv_state(row, i)`` in bits 5i+4 to 5i
``best_valid``     1      one pulse per iteration, after its eight rows
``best_state``     6      best end state of that iteration
=================  =====  ==================================================================

N stands for NPAIR. Every valid output is a flop ANDed with ``fresh``, so a value that stays on
the outputs during a gap is seen once. Outputs of steps before step 0 are never valid, and
iteration 0 starts from all-zero metrics.

Two rules hold for the parent:

- The gate must be closed in every cycle between frames. Cycles that the array sees without a
  frame are allowed only after a reset and before the first ``start``, because the phase counter
  then waits at 0.
- ``start`` is taken only at phase 0, which is where a frame of exactly ITER cycles leaves the
  array.

Iteration bound
===============

Butterfly j of step t+1 reads states 2j mod 64 and 2j+1 mod 64 of step t, which butterflies
2j mod 32 and 2j mod 32 + 1 produce. Going back five steps, butterfly j of step t+5 depends on
2, 4, 8, 16 and finally all 32 butterflies of step t. Stage 0 needs at least 32/NPAIR cycles for
its 32 butterflies, and each of stages 1 to 4 adds one registered cycle, so the first butterfly
of step 5n+5 comes at least 32/NPAIR + 4 cycles after the first butterfly of step 5n. The
schedule below reaches that bound at both sizes. At NPAIR = 4 an iteration takes 12 cycles, so
the array decodes 5 bits in 12 cycles (2.4 cycles a bit). At NPAIR = 2 it takes 20 cycles.

Schedule
========

Stage 0 runs butterflies in natural order from cycle 2. Stages 1 to 4 are filled one after the
other. In every cycle a stage takes the NPAIR butterflies with the earliest deadline among those
whose two inputs are ready. The deadline of a stage 4 butterfly is one cycle before the first
stage 0 butterfly of the next iteration that reads it, and each earlier stage's deadline is one
cycle before the earliest deadline of the two butterflies it feeds. The rule meets every deadline
at both sizes, so the ring closes at ITER cycles.

The generator ``rtl/sova_acs_pkg.py`` builds the schedule, checks every dependency across the
ring, the lane count per cycle and that no stage spans more than ITER cycles, and writes
``rtl/sova_acs_pkg.sv``. With ``--table`` it prints the tables below, and with ``--check`` it
fails when the committed package is out of date.

NPAIR = 4, butterflies by cycle after ``start`` (cycles 12 to 16 are cycles 0 to 4 of the next
frame):

=====  ===========  ===========  ==========  ===========  ===========
cycle  stage 0      stage 1      stage 2     stage 3      stage 4
=====  ===========  ===========  ==========  ===========  ===========
2      0 1 2 3
3      4 5 6 7      0 1 16 17
4      8 9 10 11    2 3 18 19    0 8 16 24
5      12 13 14 15  4 5 20 21    1 9 17 25
6      16 17 18 19  6 7 22 23    2 10 18 26  0 4 8 12
7      20 21 22 23  8 9 24 25    3 11 19 27  16 20 24 28
8      24 25 26 27  10 11 26 27  4 12 20 28  1 5 9 13
9      28 29 30 31  12 13 28 29  5 13 21 29  17 21 25 29  0 2 4 6
10                  14 15 30 31  6 14 22 30  2 6 10 14    8 10 12 14
11                               7 15 23 31  18 22 26 30  16 18 20 22
12                                           3 7 11 15    24 26 28 30
13                                           19 23 27 31  1 3 5 7
14                                                        9 11 13 15
15                                                        17 19 21 23
16                                                        25 27 29 31
=====  ===========  ===========  ==========  ===========  ===========

The order shows the structure that the rule finds. Stage 1 and stage 2 read only what the stage
before produced in the previous cycle. Stage 3 takes butterflies with j mod 4 = q from cycle
2q+6, once stage 2 has produced states 2q and 2q+1 modulo 8. Stage 4 does the even butterflies
first and the odd ones last. Stage 0 of the next iteration, at cycle 14+c, reads stage 4
butterflies 8c' to 8c'+7 (c' = c mod 4), and all of them are out by cycle 13+c.

NPAIR = 2:

=====  =======  =======  =======  =======  =======
cycle  stage 0  stage 1  stage 2  stage 3  stage 4
=====  =======  =======  =======  =======  =======
2      0 1
3      2 3      0 16
4      4 5      1 17
5      6 7      2 18     0 8
6      8 9      3 19     16 24
7      10 11    4 20     1 9
8      12 13    5 21     17 25    0 4
9      14 15    6 22     2 10     8 12
10     16 17    7 23     18 26    16 20
11     18 19    8 24     3 11     24 28
12     20 21    9 25     19 27    1 5
13     22 23    10 26    4 12     9 13     0 2
14     24 25    11 27    20 28    17 21    4 6
15     26 27    12 28    5 13     25 29    8 10
16     28 29    13 29    21 29    2 6      12 14
17     30 31    14 30    6 14     10 14    16 18
18              15 31    22 30    18 22    20 22
19                       7 15     26 30    24 26
20                       23 31    3 7      28 30
21                                11 15    1 3
22                                19 23    5 7
23                                27 31    9 11
24                                         13 15
25                                         17 19
26                                         21 23
27                                         25 27
28                                         29 31
=====  =======  =======  =======  =======  =======

Stage 4 at NPAIR = 2 gives the NPAIR = 4 groups of four in the same order, two per cycle. That is
what lets one survivor row map serve both sizes.

Switch-and-delay networks
=========================

Link s carries the outputs of stage s to stage s+1 (link 4 is the feedback to stage 0). For every
lane and side of the producing stage (side 0 is state j, side 1 is state j+32) the link has a
delay chain that shifts every cycle. Its first register is the ACS output register. A metric
produced at cycle P and consumed at cycle C is read at delay C-P, so each butterfly input reads
a fixed tap, and the schedule leaves at most two taps per input. The switch is a two-way AND-OR
whose one-hot select is registered one cycle ahead. The ring path is therefore:

- a chain register,
- the AND-OR switch,
- the 10-bit add of the registered branch metric,
- the 10-bit subtract whose sign is the decision,
- the select mux, into the next chain register.

Nothing else is on that path, and no link holds a register beyond the delay it needs.

=====  ======================  ===========================================  ====================
link   chain length, side 0/1  taps of input 0 / input 1, as (side, delay)  registers per lane
=====  ======================  ===========================================  ====================
0      1 / 1                   (0, 1) / (0, 1), from two producer lanes     2
1      1 / 1                   (0, 1) / (0, 1), from two producer lanes     2
2      2 / 3                   (0, 2) (1, 3) / (0, 1) (1, 2)                5
3      3 / 5                   (0, 3) (1, 5) / (0, 1) (1, 3)                8
4      5 / 9                   (0, 5) (1, 9) / (0, 1) (1, 5)                14
=====  ======================  ===========================================  ====================

The table is for NPAIR = 4. Links 2 to 4 stay within a lane, while links 0 and 1 send lane l
inputs from lanes 2l mod 4 and 2l+1 mod 4, side l div 2. At NPAIR = 2 the chains are 1/1, 2/3,
3/5, 5/9 and 9/17 for links 0 to 4, with the same pattern of taps, and only link 0 crosses lanes.

Stage 0 of iteration 0 must start from zero metrics. Its select is cleared when the iteration
before is not valid, and the AND-OR switch then gives 0 without any extra gate in the ring.

Butterfly
=========

For butterfly j, write g0 = j4^j3^j2 and g1 = j3^j2^j0. The code bits of the transition from
state 2j+a with input bit b are c0 = a^b^g0 and c1 = a^b^g1, so a butterfly needs two branch
metrics only: B0 = bm{g1, g0} where a = b, and B1 = bm{~g1, ~g0} where a differs from b.

- state j: x0 = M(2j) + B0, x1 = M(2j+1) + B1;
- state j+32: x0 = M(2j) + B1, x1 = M(2j+1) + B0.

Each lane has B0 and B1 registers (``branch_same``, ``branch_cross``), loaded one cycle ahead from
the stage's BMU through a 4:1 mux on the label of the next butterfly. The ACS therefore adds a
registered operand. The metric difference is min(\|x1-x0\|, 63) from the same subtract, and it
leaves through the output register only.

Control
=======

``phase`` counts 0 to ITER-1 and waits at 0 until ``start``. All schedule tables are read at
elaboration. Every lane then decodes its own small per-phase table, for the branch label and the
tap select of the next cycle and for its output butterfly index.

Each stage keeps the pair of its step from two cycles before its first butterfly to the end of
its window. Stage 0 takes it from ``pairs`` at the start edge. Stages 1 to 4 take it from a copy
of ``pairs`` made at the same edge, at the phases below, because stages 3 and 4 run into the
next frame after ``pairs`` has changed.

=======  ==========================  ==========================
stage    pair loaded, NPAIR = 4      pair loaded, NPAIR = 2
=======  ==========================  ==========================
0        start edge                  start edge
1        end of cycle 1              end of cycle 1
2        end of cycle 2              end of cycle 3
3        end of cycle 4              end of cycle 6
4        end of cycle 7              end of cycle 11
=======  ==========================  ==========================

Two flags record whether the iteration of the latest start and the one before it are valid
(started since reset). A stage's work at a given phase belongs to one of the two, which the
package gives as ``older``. Reset clears the phase and the flags only. The first cycle after a
reset may run with stale selects, which is harmless because that cycle is at phase 0 and its work
belongs to the iteration before iteration 0.

Register exchange
=================

``sova_reu`` sits inside the array so that arrays A and B stay identical RTL. It carries an
(s+1)-bit vector per state after stage s through delay chains of the same shape as the metric
networks, with the same selects. Stage 0 gives v(x) = d0(x). Stage s gives
v(x) = {ds(x), v(p)}, where p is the predecessor that ds(x) chose, so after stage 4 the vector is
the partial path p[4:0] of the specification with p[4] the stage 4 decision.

A survivor row holds the 8 states that stage 4 gives in one cycle at NPAIR = 4, or in two cycles
at NPAIR = 2. Slot 2L+o holds side o of lane L, where L counts the lanes of both cycles at
NPAIR = 2. Rows come out in order 0 to 7 and the map is the same at both sizes:

- state = ``surv_state(row, slot)`` = {slot[0], row[1:0], slot[2:1], row[2]};
- ``surv_row_of(state)`` = {state[0], state[4:3]};
- ``surv_slot_of(state)`` = {state[2:1], state[5]}.

Rows 0 to 3 hold the even butterflies and rows 4 to 7 the odd ones. The functions are bit
permutations, so the trace-back unit can call them on a running state.

Best state
==========

``sova_acs_best`` takes the stage 4 metrics from the heads of link 4. In the first cycle it
reduces every group of four (metric, state) candidates to one. In the second it finishes the
reduction and keeps a running minimum over the iteration, restarted at the first stage 4 cycle.
The compare is the 10-bit modulo compare of the specification, with ties to the lower state, and
it is outside the ring.

Output timing
=============

These are the cycles after the latest ``start`` in which each output can be valid, as the unit
testbench measured them. Cycle 12 (20 at NPAIR = 2) is the first cycle after a frame that a gap
follows.

================  ==========================  ====================================
output            NPAIR = 4                   NPAIR = 2
================  ==========================  ====================================
``st_valid[0]``   3 to 10                     3 to 18
``st_valid[1]``   4 to 11                     4 to 19
``st_valid[2]``   5 to 12                     6 to 20, 1
``st_valid[3]``   7 to 12, 1, 2               9 to 20, 1 to 4
``st_valid[4]``   10 to 12, 1 to 5            14 to 20, 1 to 9
``surv_we``       10 to 12, 1 to 5            15, 17, 19, 1, 3, 5, 7, 9
``best_valid``    7 of the next frame         11 of the next frame
================  ==========================  ====================================

Registers
=========

=================================================  ===========  ===========
registers                                          NPAIR = 4    NPAIR = 2
=================================================  ===========  ===========
metric chains, 10 bits                             124 (1,240)  110 (1,100)
path vector chains, 1 to 4 bits                    212          184
pair copy and step pairs                           90           90
lane branch metrics                                200          100
tap selects                                        80           40
phase and iteration flags                          6            7
decision stream outputs                            385          195
survivor row                                       44           44
best state                                         60           44
total in the RTL                                   2,317        1,804
flops after synthesis                              2,063        1,727
cells after synthesis                              9,432        6,137
=================================================  ===========  ===========

Synthesis (``make -C tests/unit/acs synth``) is Yosys with ``synth -flatten`` and ABC on the
ASAP7 LVT SS libraries. It merges the copies of equal flops, such as the selects that all lanes
of a stage share, which is why it counts fewer flops than the RTL.

A trial timing run on those netlists (``make -C tests/unit/acs timing``), at 1.25 ns with 38 ps
uncertainty and 5 % derating, ideal clocks and no wires, gives these slacks. They are estimates
that wires and placement will reduce.

=====================================  ===========  ===========
path                                   NPAIR = 4    NPAIR = 2
=====================================  ===========  ===========
ACS step, chain to chain               379 ps       400 ps
any flop to flop (metric difference)   310 ps       325 ps
=====================================  ===========  ===========

Verification
============

The unit testbench ``tests/unit/acs/tb_sova_acs_array.sv`` has its own state-order trellis, written
from the specification, and checks every valid output against it: decisions and metric
differences of every butterfly, every partial path of every row, and every best state. It also
checks that each step's 32 butterflies come out once in exactly 32/NPAIR valid cycles, that rows
come in order and before their best state, that no output comes before its pairs were given, and
that all iterations given are complete at the end. The stimulus has random pairs with erasures,
saturated values, long constant runs that wrap the metrics, frames back to back, gaps of random
length, resets at random points (also during gaps and in mid-frame), frames in the first cycle
after a reset, and an open gate before the first frame after a reset. Pairs carry noise outside
the start cycle.

``make -C tests/unit/acs test`` checks the generated package, runs 3,000 frames at each size in
Verilator and 200 frames at each size in Icarus, where unknown control outputs or data also fail.

===========================================  ===========  ===========
run (seed 1)                                 NPAIR = 4    NPAIR = 2
===========================================  ===========  ===========
frames                                       3,000        3,000
outputs checked                              672,985      673,332
result                                       pass         pass
===========================================  ===========  ===========

The testbench was seen to fail on three deliberate faults, each then undone:

- ties of the best state going to the higher state (``iteration 0 best state 61, expected 6``);
- a butterfly using B1 in place of B0 for state j+32 (``step 0 butterfly 1 deltas 30 0, expected
  30 30``);
- the stage 3 register exchange taking the wrong predecessor's vector, at NPAIR = 2
  (``iteration 0 state 0 path 11010, expected 11011``).

The testbench's trellis was also compared once with the reference model (``model/sova_model.py``)
over 2,005 steps, with no difference in decisions, metric differences, partial paths or best
states.

Open items
==========

- The timing figures above have no wires. The ACS step must be checked again after placement.
- The ``frame`` bits of ``pairs`` are not used by the array.
