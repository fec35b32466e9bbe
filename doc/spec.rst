=======================
sova_dec specification
=======================

sova_dec is a 64-state soft-output Viterbi decoder for the constraint-length-7, rate-1/2 code with
generators 171 and 133 (octal), punctured up to rate 7/8 and depunctured before the block. It takes
a valid-only stream of depunctured pairs and gives a valid-only stream of hard bits, each with a
6-bit reliability. The block is one flat level, ``sova_dec``, closed at 800 MHz on ASAP7 with M8
and M9 removed, and delivered as a hard macro. Two copies sit in the demodulator SoC, where the
soft output drives erasure marking in the outer Reed-Solomon decoder.

The ports, registers and their cycle behaviour are in the sova_dec interface specification.
The in-place ACS array and the hybrid trace-back follow Y.-N. Chang et al., "Design and
implementation of in-place VLSI architecture for hard and soft output Viterbi Algorithm",
NSC 91-2215-E-110-025 report, section 3.

Targets
=======

=====================================  ==============================================
item                                   target
=====================================  ==============================================
core clock ``clk``                     1.25 ns (800 MHz) at SS, 0.63 V, 100 C; hold at FF
fabric clock ``hclk``                  2.5 ns (400 MHz), asynchronous to ``clk``
scan shift                             10 ns on both clocks
setup uncertainty                      38 ps (``clk``), 75 ps (``hclk``)
hold uncertainty                       8 ps
input delay, ``sym_*`` (west)          500 ps
output delay, ``dec_*`` (east)         560 ps
AHB-Lite and scan (north)              1.25 ns in and out
outline                                2:1, long side west to east, 46 % starting utilization
layers                                 M1 pins and rails, signals M2 to M7, nothing on M8 or M9
Vt mix                                 LVT free, SLVT at most 28 % of instances
static IR drop                         2.5 % per rail, each SRAM taken as 3 mW
latency                                constant, at most 320 steps (1,280 ``clk`` cycles at
                                       NPAIR = 2, 640 at NPAIR = 4)
throughput                             one bit per 8/NPAIR cycles sustained, 4 at NPAIR = 2
                                       (see Throughput)
=====================================  ==============================================

Arithmetic
==========

This section is the bit-exact definition that the reference model (``model/sova_model.py``), the
RTL and the testbench share.

Indices and trellis
-------------------

Pairs are numbered k = 0, 1, 2, ... from the first pair accepted after reset. A pair that is
dropped on overrun gets no number. Pair k carries ``soft0``, ``soft1`` (4 bits each),
``erase0``, ``erase1`` and ``frame``. The information bit of step k is u\ :sub:`k`, and output
bit k is the decision for u\ :sub:`k`. It leaves with the frame flag of pair k.

The state at time t is s\ :sub:`t` = {u\ :sub:`t-1`, ..., u\ :sub:`t-6`}, with u\ :sub:`t-1` in
bit 5. Step t with input b goes from p = s\ :sub:`t` to s = (b << 5) | (p >> 1). The code bits
are the parities of reg & 171 and reg & 133 (octal), where reg = (b << 6) | p. Butterfly j
(0 to 31) takes states 2j and 2j+1 at time t to states j and j+32 at time t+1, so the
predecessors of state s are p0 = (2s) & 63 and p1 = p0 | 1.

Branch metrics
--------------

A soft value v runs from 0 (a confident 0) to 15 (a confident 1), and its hard decision is
v[3]. Its distance to a code bit c is v for c = 0 and 15 - v for c = 1. An erased value adds 0.
The branch metric of a transition is the sum of the two distances, 0 to 30 in 5 bits.

Path metrics and decisions
--------------------------

Path metrics are 10-bit unsigned numbers taken modulo 1024, and smaller is better. All 64
metrics are 0 at time 0. For state s at time t+1:

- x0 = M\ :sub:`t`\ (p0) + bm(p0, s) and x1 = M\ :sub:`t`\ (p1) + bm(p1, s), modulo 1024;
- diff = (x1 - x0) modulo 1024, read as a signed 10-bit number;
- the decision d\ :sub:`t`\ (s) is 1 when diff < 0 and 0 otherwise, so a tie takes p0;
- M\ :sub:`t+1`\ (s) = x0 or x1 as decided;
- the metric difference Delta\ :sub:`t`\ (s) = min(\|diff\|, 63), 6 bits.

Metrics are never normalized. The modulo compare is exact because the spread of the 64 metrics
never exceeds 6 x 30 = 180, well inside the 512 that a 10-bit modulo compare allows.

Iterations, partial paths and the best state
--------------------------------------------

Iteration n covers steps 5n to 5n+4. For every state s at time 5n+5 the register exchange
gives its partial path p[4:0], the five decisions along its survivor, arranged so that the
survivor's state at time 5n is {s[0], p[4:0]}. The five bits of iteration n on a path that ends
in state s are u\ :sub:`5n+4` to u\ :sub:`5n` = s[5] to s[1].

The best state of iteration n is the state with the smallest M\ :sub:`5n+5` under the modulo
compare. Among equal metrics the lowest state index wins.

Trace-back blocks
-----------------

Block q (q = 1, 2, ...) is traced once iteration N = 10q+9 is complete. The trace starts at the
best state of iteration N and follows the partial paths of iterations N, N-1, ..., N-18 to the
end state of iteration N-19. It goes on through iterations N-19 to N-28 and decodes them, so the
block gives bits 50q-95 to 50q-46, each iteration's bits taken from its end state on this trace.
The depth from the start of the trace to the newest decoded bit is 96 steps. Bits with a negative
index are dropped: block 1 gives bits 0 to 4, and no trace reads an iteration before iteration 0.
The hard output u\ :sub:`k` is the concatenation of the blocks. The ML states are
m\ :sub:`t` = {u\ :sub:`t-1`, ..., u\ :sub:`t-6`}.

Reliability
-----------

A competitor trace starts for every r >= 0:

- its value is D\ :sub:`r` = Delta\ :sub:`r+6`\ (m\ :sub:`r+7`);
- its state at time r+6 is c = m\ :sub:`r+6` XOR 1, the predecessor of m\ :sub:`r+7` that the
  ML path does not take, so its bit 0 (the competitor's bit r) always differs from u\ :sub:`r`;
- for i = 1 to 31, while r - i >= 0, c = ((c << 1) & 63) | d\ :sub:`r+6-i`\ (c), and c[0] is then
  the competitor's bit r-i.

Wherever c[0] differs from u\ :sub:`j` (j = r - i, i = 0 to 31), rel\ :sub:`j` =
min(rel\ :sub:`j`, D\ :sub:`r`). Every rel\ :sub:`j` starts at 63. The decisions and metric
differences are those of the trellis above.

In hardware terms, row rho holds the decisions of step rho+6, the row that decides bit rho. For a
segment of 16 positions [a, a+16) the path-compare unit sweeps rows a+46 down to a. At each row
every live trace steps back one state through the row, a new trace starts with the competitor
state and value given above, and each trace's bit 0 is compared with u\ :sub:`rho`. A trace lives
for 32 rows.

Output
------

Bit k leaves with ``dec_bit`` = u\ :sub:`k`, ``dec_rel`` = rel\ :sub:`k` and ``dec_frame`` = the
frame flag of pair k.

Monitor
-------

For every released bit k >= 6 the monitor re-encodes (c0, c1) from u\ :sub:`k` and
m\ :sub:`k`. Each of ``soft0`` and ``soft1`` of pair k that is not erased counts one channel error
when its hard decision differs from the re-encoded bit, so a pair can count two.

Puncture pattern check
----------------------

The configuration holds a period P (1 to 7 pairs) and two masks X[6:0] and Y[6:0]. Bit i of a mask
is 1 where code bit c0 (X) or c1 (Y) of pattern position i is transmitted. A position counter
restarts at 0 on every pair with ``frame`` set and counts modulo P. From the first frame mark
after reset, each pair whose (``erase0``, ``erase1``) differs from (not X[pos], not Y[pos]) counts
one mismatch. The standard patterns, position 0 on the left, are:

=======  =========  =========  ===
rate     X          Y          P
=======  =========  =========  ===
1/2      1          1          1
2/3      10         11         2
3/4      101        110        3
5/6      10101      11010      5
7/8      1000101    1111010    7
=======  =========  =========  ===

Throughput
==========

Each ACS array computes one trellis step per butterfly per cycle. Every butterfly of step t+5
depends on every butterfly of step t, and each of the four steps between adds one registered
cycle, so an iteration of five steps takes at least 32/NPAIR + 4 cycles. The in-place order
reaches that bound: 12 cycles at NPAIR = 4 and 20 at NPAIR = 2.

The block is built at NPAIR = 2, the size nearest the estimate of about 50,000 instances (49,386
cells at first synthesis, against 56,314 at NPAIR = 4). Its rate is 5 pairs in 20 cycles, one bit
every 4 cycles (200 Mb/s), which is the target at 2 pairs. NPAIR is set in ``sova_pkg`` and stays
buildable at 4, where the rate would be 5 pairs in 12 cycles (2.4 cycles a bit) against that
size's target of 2, since one bit every 2 cycles would need NPAIR = 8.

The stream has no back-pressure. The source keeps to the decoder's rate with a burst allowance of
2 pairs, and a pair that finds the input buffer full is dropped and counted (see the interface
specification, Symbol input and Overrun).

Units
=====

Data flows west to east.

=============================  ======================  ===============================================
unit                           modules                 function
=============================  ======================  ===============================================
input                          ``sova_in``             registers pairs, buffers the next iteration's
                                                       pairs, drops and counts overruns, checks the
                                                       erasure flags against the pattern
branch metrics                 ``sova_bmu``            four 5-bit branch metrics of a step, one copy
                                                       in each array
ACS array A and B              ``sova_acs_array``      five stages of NPAIR butterflies in the
                               (``u_acs_a``,           in-place order, switch-and-delay networks,
                               ``u_acs_b``)            ring from stage 5 to stage 1
register exchange              ``sova_reu``            partial paths beside array A's network
trace-back                     ``sova_tbu``            four survivor banks in rotation, blocks of 50
                                                       bits at depth 96, turn-round buffer
delay line                     ``sova_dly``            pairs delayed by a fixed number of steps on two
                                                       256x32 macros, iterations of array B
path compare                   ``sova_pcu``            competitor banks, metric differences of the ML
                                                       states, backward sweeps of 16-step segments
reliability and release        ``sova_rmu``            minimum over differing traces, segment buffer,
                                                       release at a fixed latency
registers                      ``sova_csr``            AHB-Lite slave, registers, handshakes to
                                                       ``clk``
monitor                        ``sova_mon``            channel errors, decoded bits, overruns and
                                                       mismatches
=============================  ======================  ===============================================

SRAMs (``sova_sram_128x64``, ``sova_sram_256x32``), clock gates (``sova_clock_gate``) and
synchronizers (``sova_sync``, ``sova_reset_sync``) are wrapped. Constants shared by the units
are in ``sova_pkg``.

Memories
--------

==============  ===================  =====  ===============================================
memory          macro                count  use
==============  ===================  =====  ===============================================
survivor        fakeram7_128x64      4      10 iterations of 8 rows each (80 rows), one bank
                                            written while the other three are read
competitor      fakeram7_128x64      2      decision rows of array B, even and odd steps
delay           fakeram7_256x32      2      11-bit pairs, even and odd steps
==============  ===================  =====  ===============================================

A survivor row holds the 5-bit partial paths of 8 states (40 of 64 bits), at any NPAIR. At
NPAIR = 2 two stage-5 cycles fill a row. No row address passes 79.

No output or counter depends on the power-up contents of any SRAM: before the first 30 iterations
the trace-back is cut short and bits before the first pair are dropped, and the path-compare unit
reads only competitor rows written since reset.

Latency
-------

Bit k leaves a fixed number of cycles after pair k+L has been accepted, so latency is constant in
steps. It is constant in cycles when pairs arrive at the full rate. The budget of the plan, in
steps, at 2.4 cycles a step (NPAIR = 4):

======================================================  =====
stage                                                   steps
======================================================  =====
input, BMU, array A, survivor write                     10
trace-back depth to the newest decision                 96
decode block, oldest decision                           +49
trace-back reads (29 cycles) and turn-round             15
ML decision ready, so delay line of 175                 170
array B to decision row                                 10
segment and window (16 + 32)                            48
sweep (24 cycles) and turn-round                        10
output register                                         2
total, against 320 steps and 640 cycles                 245 (590 cycles)
======================================================  =====

As built, L = 257 steps (see the interface specification, Decoded output). At NPAIR = 2 a step
takes 4 cycles at the full rate, so the latency is about 1,030 cycles against 1,280.

The values that the RTL uses, ``LATENCY_STEPS`` (L) and ``RELEASE_CYCLES``, are in ``sova_pkg``
and in the interface specification.

Clocks, resets and test
=======================

- ``clk`` drives everything but the AHB slave and its registers. Units have their own clock gates:
  array A with the REU, TBU, delay line, array B, PCU and RMU, and the monitor. An array advances
  only when its next iteration's five pairs are in, so a gap in the stream stops its clock.
- Every gate enable is forced on while the core reset is asserted and while ``scan_en`` is high,
  so that synchronous resets and shifts reach gated flops.
- ``clk`` has one tree from the north pin, with the SRAM clock pins on the register tree. The
  registers at the ``sym_`` and ``dec_`` pins are clocked within 30 ps of each other, at every
  corner.
- ``hclk`` drives the AHB slave and its registers only. The configuration crosses to ``clk`` by a
  request and acknowledge handshake with the data held stable, and the counters cross back as a
  snapshot with the same handshake. Holding registers have no reset; only the request and
  acknowledge flops are reset. Nothing else crosses.
- ``rst_n`` reaches a three-flop synchronizer. Its first flop is cleared asynchronously and the
  other two sample it, so the internal reset both rises and falls only after a ``clk`` edge, and
  no synchronous reset or gate enable sees the asynchronous edge. A two-flop chain beside it, also
  cleared asynchronously, clears the two handshake acknowledges to ``hclk`` at once, so that none
  leaves the core from power-up until the internal reset has acted (design review F4). All other
  flops use synchronous reset.
- ``ahb_hresetn`` is synchronous to ``hclk`` as AMBA defines it and resets the register file
  directly.
- Full scan uses the mux-D flops SDFH*, inserted and stitched after placement: eight chains,
  seven on ``clk`` and one on ``hclk``, none crossing a domain and none ending on a synchronizer's
  first stage. Only the ``rst_n`` synchronizer flops and the two acknowledges that it clears stay
  unscanned, and ``scan_mode`` bypasses the synchronizer. In ``shift`` the clock gates are open and the SRAM enables are held low. ``scan_out`` is
  gated by ``scan_mode``, so it is constant in ``func``.

Floorplan
=========

The core is a 2:1 rectangle, long side west to east, sized so that cells and macros fill 46 % of it
at the start. The outline is fixed at RTL freeze. The derivation from the synthesized netlist is in
the flow notes. Each fakeram has all its pins on its west edge (M4), so its orientation decides
where its logic sits.

::

   north +---------+----------------+-----------------+----------------+--------+
         |  input  |                |  AHB slave, CDC |                |  C1 <- |
   west  |  BMU-A  |   array A      |  monitor        |    array B     |  PCU   | east
   sym_  |         |   + REU        +-----------------+   + BMU-B      |  RMU   | dec_
         |         |   (stages in   | S1 ->  TBU <- S3| D0 D1 ->       |  out   |
         |         |    a ring)     | S0 ->      <- S2| (256x32)       |  C0 <- |
   south +---------+----------------+-----------------+----------------+--------+

- The survivor banks S0 to S3 form a 2 x 2 block at the south, the west pair flipped (MY) so that
  all four pin edges face a central channel with the TBU. The REU's write data reaches the channel
  over the west pair on M5 and M6.
- The delay macros D0 and D1 sit south of array B, facing it.
- The competitor macros C0 and C1 sit in the south-east and north-east corners with their pin
  edges facing west to the PCU. The ``dec_`` pins sit between them.
- AHB and scan pins are on the north edge above the register block, and the clock and reset pins
  at the centre of the north edge.
- The five stages of each array are placed as a ring, so that the feedback bus is as short as the
  others.
- Every pin edge has a channel of at least 5 um, and macros are flush with the core edge where
  they touch it.

Power
=====

- Rails on M1 with M2 over them, straps on M5 (vertical), M6 (horizontal) and M7 (vertical). No
  shape on M8 or M9.
- The package lands each rail on M7 on a 20 x 20 um grid inside the core. The VSS grid is offset
  from the VDD grid by 10 um in y and by the VDD-to-VSS strap spacing in x, so that every landing
  lies on a strap of its own rail and both rails are fed within 10 um of every core edge. These
  landings are the sources of the static drop analysis, and a project script checks that each lies
  on its rail.
- First pitch: M7 straps 0.544 um wide at 10 um per pair, M6 0.288 um at 10 um, M5 0.12 um at
  5 um (0.096 um breaks the M5 width rule), and an M5 grid over every SRAM to reach its M4 pins.
- Each SRAM is taken as 3 mW on top of its Liberty clock energy. The SRAM clocks are gated when
  the SRAM is idle. The whole 2.5 % of the supply belongs to this level, which has no partition.

Technology set-up
=================

A script in the repository builds, under ``build/``, a copy of the ASAP7 platform with M8, M9, V7
and V8 removed from the technology LEF, the routing layer list and the extraction rules. The cut
V9 and the pad layer above M9 go with them, because V9 would otherwise join M7 straight to the pad
layer, a cut that the kit does not have. Nothing is widened or added. Sign-off reads that LEF. A KLayout script counts the shapes on M8 and M9 of
the final GDS and fails on any.
