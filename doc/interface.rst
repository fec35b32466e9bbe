==================================
sova_dec interface specification
==================================

This note gives what is seen at the ports and registers of ``sova_dec``, cycle by cycle, so that
the block can be verified from it. The arithmetic of the decoded stream is in the sova_dec
specification, section Arithmetic. Times are counted in rising edges of the clock named.

Ports
=====

=================  ===  =====  ====  ==========================================================
port               dir  width  edge  function
=================  ===  =====  ====  ==========================================================
``clk``            in   1      N     core clock, 1.25 ns
``rst_n``          in   1      N     core reset, active low, asynchronous
``hclk``           in   1      N     AHB-Lite clock, 2.5 ns, asynchronous to ``clk``, at 0.29 to
                                     1.5 times the frequency of ``clk``
``sym_valid``      in   1      W     a pair is presented
``sym_soft0``      in   4      W     soft value of code bit c0, 0 = confident 0
``sym_soft1``      in   4      W     soft value of code bit c1
``sym_erase0``     in   1      W     c0 was punctured; ``sym_soft0`` is ignored
``sym_erase1``     in   1      W     c1 was punctured; ``sym_soft1`` is ignored
``sym_frame``      in   1      W     the pair starts a frame (puncture pattern position 0)
``dec_valid``      out  1      E     a decoded bit is presented
``dec_bit``        out  1      E     hard decision
``dec_rel``        out  6      E     reliability, 0 (none) to 63 (saturated)
``dec_frame``      out  1      E     the bit belongs to a pair with ``sym_frame`` set
``ahb_hresetn``    in   1      N     AHB-Lite reset, active low, synchronous to ``hclk``
``ahb_hsel``       in   1      N     slave select
``ahb_haddr``      in   12     N     byte address
``ahb_htrans``     in   2      N     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in   1      N     write
``ahb_hsize``      in   3      N     byte, halfword or word
``ahb_hwdata``     in   32     N     write data, in the data phase
``ahb_hready``     in   1      N     the previous transfer on the bus ends in this cycle
``ahb_hreadyout``  out  1      N     always high: no wait states
``ahb_hresp``      out  1      N     always low: OKAY
``ahb_hrdata``     out  32     N     read data, in the data phase
``scan_en``        in   1      N     scan shift enable
``scan_mode``      in   1      N     scan mode: bypasses the reset synchronizer, enables ``scan_out``
``scan_in``        in   8      N     chain inputs
``scan_out``       out  8      N     chain outputs, 0 while ``scan_mode`` is low
=================  ===  =====  ====  ==========================================================

Every ``sym_`` input is registered in its first flop, and every output leaves a flop. The AHB
address phase (``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwrite``) is
decoded directly into the ``ahb_hrdata`` flops, because a registered address phase cannot give
IDLE its zero-wait OKAY.

Symbol input
============

A pair is accepted at a ``clk`` edge where ``sym_valid`` is high, the core is out of reset and the
decoder has opened (see Core reset). The other ``sym_`` inputs are sampled at the same edge and are
ignored when ``sym_valid`` is low. There is no back-pressure. Gaps of any length are allowed, and
the decoder then stalls by clock gates without losing state.

The decoder takes five pairs an iteration, and an iteration takes I cycles (20 at NPAIR = 2,
12 at NPAIR = 4), so its rate is one pair every 4 cycles at NPAIR = 2. The source must keep to
this rate with a burst allowance of B = 2 pairs: in any n consecutive cycles it sends at most
5n/I + 2 pairs (n/4 + 2 at NPAIR = 2). A depuncturer that sends each pair when the last of its
transmitted bits has arrived, with the channel bits at the full average rate, stays within 1.5
pairs of the rate at every code rate from 1/2 to 7/8, so it keeps to the contract.

Overrun
-------

Accepted pairs wait in an input buffer of 10 pairs until array A takes five of them at the start
of an iteration. A pair is accepted when fewer than 10 pairs wait and is dropped otherwise. A
dropped pair gets no number, is not decoded, and the overrun counter counts it. A source within
the contract leaves at most 4 + B = 6 pairs waiting, so it never loses a pair, and the buffer
takes up to 4 pairs beyond the contract before it drops.

Which pairs are dropped follows from the timing of ``sym_valid`` alone. Let w(e) be the number of
pairs waiting and g(e) the cycles since the last iteration start, at most I, both just after edge
e, and let S(e) be 1 when an iteration starts at edge e. After the core reset w = 0, g = I and
S = 0. A pair sampled at edge e is accepted when w(e) < 10, and then

- w(e+1) = w(e) + 1 if pair e was accepted, less 5 if S(e) = 1;
- g(e+1) = 1 if S(e) = 1, else the smaller of g(e) + 1 and I;
- S(e+1) = 1 when w(e+1) >= 5 and g(e+1) = I.

Iterations therefore start at most once every I cycles, back to back while pairs wait.

Pattern check
-------------

The check starts at the first accepted pair with ``sym_frame`` set after the core reset, and runs
while the applied CHECK is set (CHECK is applied with the rest of the configuration). Each such
pair restarts the position counter. A dropped pair is not checked and does not move the position
counter. A new
configuration from the registers is applied by the core at the next accepted pair with
``sym_frame`` set, and that pair is checked with it.

Decoded output
==============

Bit k is presented with ``dec_valid`` high for exactly one ``clk`` cycle. Bits leave in order,
k = 0, 1, 2, ..., and never two in consecutive cycles closer than the input allows. If pair k+L is
accepted at edge E, bit k is presented in the cycle that follows edge E + R, where L is
``LATENCY_STEPS`` and R is ``RELEASE_CYCLES``:

==================  =====  =============================================================
constant            value  meaning
==================  =====  =============================================================
``LATENCY_STEPS``   257    latency in steps, the same for every bit and every input timing
``RELEASE_CYCLES``  2      cycles from accepting pair k+L to presenting bit k
==================  =====  =============================================================

The plan budgeted 245 steps. The delay line needs 180 steps rather than 175 for the trace-back's
bits to reach array B in time. The back-end notes give the budget as built, with the margin of
each stage. At the full rate of NPAIR = 2 the latency is 257 x 4 + 2, about 1,030 cycles, within
the specification's 1,280 cycles at 2 pairs (619 cycles at NPAIR = 4). Bits
0 to L-1 of the stream after a reset need pairs L to 2L-1; the last L bits of a stream stay inside
until more pairs arrive. While ``dec_valid`` is low, ``dec_bit``, ``dec_rel`` and ``dec_frame``
are 0.

Core reset
==========

``rst_n`` alone clears the decoder. The first flop of the synchronizer is cleared at once, and the
internal reset is asserted after the second ``clk`` edge that follows. ``dec_valid`` is low from
the third ``clk`` edge after the fall and stays low until bit 0 of the new stream, so a bit that
was due can still be presented in the cycle after the second edge. Pairs in flight and bits not yet presented
are lost. ``rst_n`` must be held low for at least 5 ``clk`` cycles while ``clk`` runs, and
``clk`` need not run before that.

Power-up. The internal reset is unknown until the second ``clk`` edge after ``clk`` starts with
``rst_n`` low, and ``dec_valid`` is unknown until the third edge and low from then on. The
register file's acknowledges are held low from power-up until the internal reset has acted, so a
configuration transfer or snapshot that software starts before then waits for the core as
described below.

Opening. Number the ``clk`` edges after ``rst_n`` rises from 1, starting at the first edge at
which the synchronizer's first flop samples ``rst_n`` high. Because ``rst_n`` is asynchronous,
that edge is either the first or the second edge after the rise. The decoder accepts pairs from
edge 4 on, and pairs presented at edges 1 to 3 are ignored. A source that cannot tell which edge
was edge 1 sends its first pair no earlier than the fifth edge after ``rst_n`` rises, which is
edge 4 in the late case and edge 5 in the early one. The first accepted pair is pair 0.

Scan mode. With ``scan_mode`` high the synchronizer is bypassed and ``rst_n`` is the internal
reset itself, so that a tester controls it directly. With ``scan_en`` low the decoder then runs as
in normal operation, except that ``dec_valid`` is low from the first ``clk`` edge after ``rst_n``
falls, and the pair presented at the first edge after ``rst_n`` rises is pair 0.

Clock gates. Every clock gate of the core is open while the internal reset is asserted, so that
every flop behind a gate is reset, including during a gap in the stream.

Configuration. The core's applied configuration returns to the defaults (see Registers) at the core
reset. A configuration transfer that is in progress, or that software starts while the core is in
reset, completes after the core leaves reset and is then applied at the next frame mark. A
transfer whose acknowledge has reached the AHB side when ``rst_n`` falls, which can be the case
from 2 ``hclk`` cycles before CFG_BUSY clears, ends with the configuration that the core took
before its reset, and the reset undoes it. Software therefore writes the configuration again after
a core reset.

Counters. The core counters clear at the core reset. A snapshot in progress completes after the
core leaves reset and returns the cleared counters. A snapshot whose acknowledge has reached the
AHB side when ``rst_n`` falls, from 2 ``hclk`` cycles before SNAP_BUSY clears, instead returns
the counters from before the reset.

AHB-Lite slave
==============

The slave follows AMBA 3 AHB-Lite with zero wait states. ``ahb_hreadyout`` is high and
``ahb_hresp`` is low in every cycle, including reset. A transfer is taken in its address phase at
an ``hclk`` edge where ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are
high. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, are ignored and get a zero-wait
OKAY. ``ahb_haddr[1:0]`` and ``ahb_hsize`` select the byte lanes of a write, and a read always
returns the whole word. Byte lanes are little-endian, so the byte at offset b is on bits 8b+7 to
8b. ``ahb_haddr[11:6]`` is not decoded beyond the register map: addresses
that hold no register read 0 and ignore writes, with an OKAY.

Reads. The read data is loaded into ``ahb_hrdata`` at the edge that ends the address phase and is
presented during the data phase. ``ahb_hrdata`` is 0 in every cycle that is not the data phase of a
read.

Writes. The address phase is registered, and the register is written at the edge that ends the
data phase, with the bytes of ``ahb_hwdata`` that the size and address select.

Read after write. When the address phase of a read coincides with the data phase of a write to
the same register, the read returns the value that the write leaves in the register: the written
bytes of ``ahb_hwdata`` are forwarded into ``ahb_hrdata``. A read of a register that the write does
not touch returns that register as usual.

AHB reset. ``ahb_hresetn`` is sampled at ``hclk`` edges. While it is low the registers return to
their defaults, no transfer is taken and any transfer in its data phase is abandoned. The slave
takes a transfer in the first cycle after ``ahb_hresetn`` rises. After the reset, the defaults are
sent to the core as a configuration transfer, and the core keeps decoding. The snapshot registers
read 0 until the next snapshot.

Registers
=========

All registers are 32 bits wide. Unlisted bits read 0.

=======  ============  ====  ==========  ==================================================
offset   name          type  reset       fields
=======  ============  ====  ==========  ==================================================
0x000    ID            RO    0x534F5641  identification ("SOVA")
0x004    CTRL          RW    0x00000001  bit 0 CHECK, bit 1 SNAP (write 1), bit 2 CLEAR (write 1)
0x008    RATE          RW    0x00000001  bits 2:0 PERIOD, 1 to 7 (0 is taken as 1)
0x00C    PUNCT         RW    0x00007F7F  bits 6:0 X mask, bits 14:8 Y mask
0x010    STATUS        RO    0x00000000  bit 0 CFG_BUSY, bit 1 SNAP_BUSY, bit 2 SYNCED,
                                         bit 3 CFG_APPLIED
0x014    BITS          RO    0x00000000  decoded bits presented, from the last snapshot
0x018    ERRORS        RO    0x00000000  channel errors, from the last snapshot
0x01C    OVERRUNS      RO    0x00000000  dropped pairs, from the last snapshot
0x020    MISMATCHES    RO    0x00000000  pattern mismatches, from the last snapshot
=======  ============  ====  ==========  ==================================================

- CHECK enables the pattern check. SNAP and CLEAR read 0.
- A write to CTRL, RATE or PUNCT starts a configuration transfer of CHECK, PERIOD, X, Y and the
  CLEAR bit of that write. CFG_BUSY is set from the edge that ends the write's data phase until the
  core has acknowledged. A write that arrives while a transfer is busy is kept in the register
  file and sent by a second transfer as soon as the first ends, so the core always ends with the
  last values written.
- A transfer with CLEAR set clears the four core counters when the core receives it.
- Any write to CTRL starts a transfer, a write of SNAP alone too.
- PERIOD reads back as written. A PERIOD of 0 is applied as 1.
- The transfer of the defaults after an AHB reset does not set CFG_BUSY.
- A read of STATUS in the data phase of the write that starts a transfer still shows CFG_BUSY
  clear, because the bit is set at the edge that ends that data phase.
- Writing 1 to SNAP starts a snapshot. SNAP_BUSY is set until the four counter registers and
  SYNCED and CFG_APPLIED hold values that the core captured in one ``clk`` cycle after the request.
  SNAP while a snapshot is busy is ignored.
- SYNCED (snapshot) is set when the core has seen a frame mark since its reset. CFG_APPLIED
  (snapshot) is set when the core has applied a configuration from a transfer since its reset.
- The core counters are 32 bits and saturate at 0xFFFFFFFF. A clear sets them to 0 in one
  ``clk`` cycle, and events of that cycle count after it. BITS counts every presented bit,
  ERRORS the monitor's channel errors, OVERRUNS the dropped pairs and MISMATCHES the pattern
  mismatches.

Where requests meet
===================

- AHB read and write to the same register in one cycle: covered by Read after write.
- Register write and configuration transfer: the transfer sends a copy held in its own register,
  loaded when the transfer starts, so a later write never changes data that the core may be
  capturing.
- Core reset during a configuration transfer or snapshot, and AHB reset during either: the
  holding registers have no reset and only the request and acknowledge flops are reset, so the
  value captured on the other side is the old or the new one, never a mix (see Core reset for
  which one a core reset gives).
- SNAP and CLEAR in one write to CTRL: the snapshot and the clear travel in two handshakes that
  start together. SNAP with CLEAR captures no later than it clears, and the events of up to two
  ``clk`` cycles before the clear are counted in neither.
- Survivor banks: one bank is written while the trace-back reads the other three, so a read and a
  write never meet on one bank.
- Competitor banks: a write of array B and a read of a sweep that fall on one bank in one cycle are
  ordered by the path-compare unit, with the write held in a row buffer. A sweep never reads a row
  that has not been written since reset.
- Delay line: the write of an accepted pair and the read for array B that fall on one macro in one
  cycle are ordered by the delay line, which holds the pair until a free cycle. Neither is lost.
