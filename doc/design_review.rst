=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults that they
could show. A second reading of the plan and the requirements later added cases R10 to R13, and
a review of the change of size from NPAIR = 4 to NPAIR = 2 added R14 to R17. Each
fault below is fixed in the specification, and each has the test or run that covers it. Test names
are runs of the top-level testbench (``+test=NAME``, see the verification plan). Rows named F come
from a review of the built block, and their fix is in the RTL or the documents that the row names.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Five steps in 10 cycles are not reachable at NPAIR = 4. Every butterfly of step t+5
       depends on every butterfly of step t, step t spans 8 cycles and four registered steps lie
       between, so an iteration takes at least 12 cycles. A source at one pair every 2 cycles
       sends 6 pairs per iteration, and the stream overruns with no back-pressure.
     - critical
     - Iteration of 32/NPAIR + 4 cycles, which is 12 at NPAIR = 4 and 20 at NPAIR = 2. The block
       is built at NPAIR = 2, where five steps in 20 cycles meet the 2-pair target of one bit every
       4 cycles at the bound. The source keeps to the decoder's rate with a burst allowance, and
       pairs beyond the input buffer are dropped and counted (R14). No extra register in the ring.
     - ``workload`` prints FIGURE npair and FIGURE cycles_per_bit over at least 10,000 pairs at
       the full rate with OVERRUNS at 0; ``overrun`` counts every excess pair
   * - R2
     - With synchronous resets and clock gates that open only when five pairs wait, ``rst_n``
       during an input gap or at power-up leaves the arrays, the REU and the pointers unclocked.
       They keep stale state while the input stage is reset, and arrays A and B then disagree.
     - serious
     - Every gate enable is forced open while the core reset is asserted and while ``scan_en``
       is high. Minimum reset width of 5 ``clk`` cycles.
     - ``reset_core``: ``rst_n`` during a long gap in mid-traffic, stream resumed at the first
       allowed edge, output equal to the model's from a clean start; gate-level runs from random
       starts
   * - R3
     - A master may start a transfer in the first cycle after HRESETn rises. Behind a two-flop
       synchronizer the slave is still in reset, so a write is dropped and a read returns 0.
     - serious
     - ``ahb_hresetn`` is synchronous to ``hclk``, timed as an AHB input and used directly as
       the register file's synchronous reset.
     - ``reset_ahb``: a write and a read in the first ``hclk`` cycle after the reset, and the
       reset alone in mid-traffic
   * - R4
     - If every input is registered first, HREADYOUT and HRDATA loaded at the end of the address
       phase cannot depend on it, so a read returns stale data or IDLE gets a wait state.
     - serious
     - The address phase is decoded directly into the HREADYOUT and HRDATA flops within
       1.175 ns. Only the ``sym_`` inputs are registered first.
     - ``ahb``: IDLE, back-to-back reads and writes, read after write, HREADY low from another
       slave
   * - R5
     - With feed points on a 40 um pitch and the first strap pitch, a mesh estimate gives 3 to 9 %
       of drop against 2.5 %. The offset VSS array leaves 35 um strips unfed at both ends, and
       most points miss the straps.
     - critical
     - Feed landings on a 20 x 20 um grid per rail, each on an M7 strap of its own rail, both
       rails fed within 10 um of every core edge, an M5 grid over every SRAM, straps sized from
       the drop map.
     - signoff ir with these sources; the feed-point check fails on a point off its rail's strap
   * - R6
     - M5 straps 0.096 um wide break the kit's M5 width rule, a class of error that a stock block
       does not have.
     - serious
     - M5 straps 0.12 um wide.
     - signoff drc; an early DRC of the grid alone before placement
   * - R7
     - At NPAIR = 2 a row of the states that leave stage 5 in one cycle holds 4 states, so an
       iteration needs 16 rows and 10 iterations 160 rows of 128.
     - medium
     - A row always holds 8 states. At NPAIR = 2 two stage-5 cycles fill one row.
     - assertion in the trace-back unit that no survivor row address passes 79
   * - R8
     - A reset of one domain can change handshake data while the other side captures it. A
       snapshot register cleared by ``rst_n`` inside the ``hclk`` capture window returns a torn
       value, and ``ahb_hresetn`` during a configuration transfer gives the core a mixed pattern.
     - moderate
     - Holding registers have no reset. Only the request and acknowledge flops are reset.
     - ``cdc_reset``: each reset alone in the middle of a snapshot and of a configuration
       transfer; the value read is the old or the new one, never a mix
   * - R9
     - With the 12-cycle iteration the planned 290-step latency is 696 cycles, over the 640-cycle
       target.
     - serious
     - Segments of 16 steps and a sweep of two rows a cycle, about 245 steps and 590 cycles.
     - full-rate runs print FIGURE latency_cycles (at most 640) and every run prints the same
       FIGURE latency_steps
   * - R10
     - A read whose address phase meets the data phase of a write to the same register loads
       HRDATA from the register before the write lands, so a read-back returns the old value.
     - serious
     - The written bytes of ``ahb_hwdata`` are forwarded into HRDATA for that case, with no wait
       state.
     - ``ahb``: read in the data phase of a write, same register and another register
   * - R11
     - At a low symbol rate a sweep, which runs on its own time, finishes a segment long before
       the previous segment in the same buffer half has been released. With segments [48,64) and
       [80,96) sharing a half, a pause after pair 304 lets the sweep of [80,96) overwrite bits 60
       to 63, which leave only at pairs 305 to 308.
     - serious
     - The reliability unit never writes a buffer entry that has not been released (see the
       back-end notes for the mechanism), with an assertion on it.
     - ``lowrate``: long gaps at every alignment of segments and iterations
   * - R12
     - ``rst_n`` is asynchronous, so its synchronizer ends the reset in one of two adjacent
       cycles. A source that sends its first pair exactly 4 cycles after the rise loses that pair
       and its frame mark in the late case, and every later bit is one position off.
     - serious
     - The opening is specified as a one-cycle range. Pairs are accepted from the fourth edge
       after the synchronizer first samples ``rst_n`` high, and a source sends its first pair no
       earlier than the fifth edge after the rise.
     - ``reset_core``: both synchronizer outcomes, a pair at the earliest allowed edge accepted
       as pair 0 in each, and one sent earlier ignored
   * - R13
     - The asynchronous fall of ``rst_n`` clears the synchronizer at once, and its output reaches
       the D logic of synchronous-reset flops and the clock-gate enables without timing. A flop
       such as ``dec_valid`` can go metastable, and a stopped gate can emit a runt pulse.
     - serious
     - Only the synchronizer's first flop and its acknowledge chain (F4) are cleared
       asynchronously. The second and third flops sample the first without a reset, so the
       internal reset both rises and falls after a ``clk`` edge.
     - signoff crossings (the raw reset reaches only the synchronizer) and timing (every path
       from the internal reset is a timed ``clk`` path)
   * - R14
     - At NPAIR = 2 the decoder's rate equals the required rate, so a window rule of 5 pairs in
       the last 20 cycles drops pairs of a depunctured stream at the full average rate. At rate
       7/8 pairs leave at cycles 3, 7, 10, 14, 17, 21 and so on, the pair at 21 finds 5 in its
       window, and one pair in 7 is lost from there on. Each lost pair costs a trellis step, so
       every later bit is wrong. Rate 3/4 fails the same way.
     - critical
     - Pairs are accepted while fewer than 10 wait in the input buffer. The source contract is a
       burst bound of at most 5n/I + 2 pairs in any n cycles (n/4 + 2 at NPAIR = 2), which every
       depunctured stream at the full rate keeps, and which leaves at most 6 pairs waiting.
       Iterations run back to back while pairs wait.
     - ``rates``: every code rate from 1/2 to 7/8 depunctured at the full average rate, at least
       10,000 pairs each, OVERRUNS at 0 and every bit and reliability equal to the model's;
       ``overrun`` above the contract counts every excess pair
   * - R15
     - The goals kept the 4-pair figures of 2 cycles a bit and 640 cycles, which NPAIR = 2 fails
       although it meets the requirements at 2 pairs (4 cycles a bit, 320 steps or 1,280 cycles).
     - serious
     - The goals are stated in terms of NPAIR: cycles a bit x NPAIR / 8 and latency cycles x
       NPAIR / 2560, each at most 1. The workload run prints FIGURE npair.
     - sign-off goals at NPAIR = 2
   * - R16
     - The outline derived at NPAIR = 4 leaves NPAIR = 2 at about 42 % utilization, below the
       floorplan check's 45 to 47 %.
     - moderate
     - The outline is derived again at 46 % from the NPAIR = 2 netlist, the feed points are
       regenerated and the RTL is frozen again.
     - ``make checks`` (floorplan check and feed points); the README states the die area
   * - R17
     - The top-level testbench was fixed to the 4-pair contract and NPAIR was set only by the
       RTL's default. At NPAIR = 2 the bench's source pattern loses a pair that its model counts,
       and the front unit benches had never run the 2-pair input unit.
     - serious
     - NPAIR is set once, in ``sova_pkg``, and the units, the testbench, the model's timing and
       the flow read it there. The bench derives its source patterns and contract from it.
     - every top-level run at NPAIR = 2 with FIGURE npair; the front unit benches at NPAIR = 2
       and 4
   * - F1
     - The SRAM models that the testbenches and signoff use left ``rd_out`` unchanged on a write,
       while the kit's model loads it with the addressed word as it was before the write. A unit
       that reads the macro output in a cycle after a write to that macro, expecting the last
       read word, would pass every run and fail on the macro. The delay line's capture enable
       stuck at 1 (mutant 6) survived only because of this.
     - moderate
     - Every enabled edge of the models loads ``rd_out`` with the word from before the edge, a
       write included, and a write replaces the whole word (these macros have no write mask).
       They equal the kit's model, with its OR-ed write taken as an overwrite, on 20,000 random
       enabled edges of the 256x32. No unit depends on the held word, so the units are unchanged.
       ``tb_infra`` now expects the old word on a write.
     - every top-level run and coverage; mutants, where ``ahb`` catches mutant 6 and the delay
       macro's write enable stuck at 1 (mutant 20) now survives; the back, csr, front and acs unit
       benches; the four-state run. ``tb_infra`` fails on the old models
   * - F2
     - The power sources that sign-off reads (``signoff/sova_dec.power.toml``) named the
       floorplan of a trial variant as their source, not the build that sign-off judges, and
       ``check-feeds`` only held each landing to a strap and each rail to the edges. A file
       written from another floorplan whose landings happened to sit on straps would pass.
     - minor
     - The file is written from the floorplan of variant ``main``. ``check-feeds`` also fails
       when the landings differ from those that the feed model gives for the judged floorplan.
       The landings themselves are unchanged, since both floorplans hold the same grid.
     - ``make check-feeds`` on the release floorplan; its self-test, which now also leaves one
       landing out and must see the check fail
   * - F3
     - ``sova_pkg`` gave the size as 2 or 4 and the top elaborated at either, but the 4-pair top
       fails its overrun run. With the input buffer full, array A runs up to two iterations behind
       the accepted pairs, and ``sova_pcu`` stops on its check that the ML bits of an iteration
       arrive before its start. Synthesis and the flow would build such a block without a sign of
       this.
     - moderate
     - ``sova_dec`` stops elaboration at any NPAIR but 2 with a ``$fatal`` that gives the reason,
       until a 4-pair build passes every run (front units note, Latency as built). The package
       comment says that the units take 2 and 4 and the top 2 only. No cell changes at NPAIR = 2.
     - Verilator, Yosys ``read_slang`` with the flow's options and the four-state check stop at
       NPAIR = 4 with the message and build at 2; ``scripts/checks/rtl_equiv.sh`` proves the top
       at NPAIR = 2 equivalent to the one before the change; the front unit benches at NPAIR = 2
       and 4
   * - F4
     - At power-up ``rst_n`` is low and ``clk`` need not run. The synchronizer's later flops
       have no reset, so the internal reset keeps their power-up value until the second ``clk``
       edge, and the clk side of the register file runs unreset for up to two edges. With SNAP
       written while ``rst_n`` was low, the core could capture the power-up counters and
       acknowledge, and the hclk side took them. The transfer of the defaults after the AHB
       reset ended in the same way before the core reset and was never applied.
     - serious
     - A second chain of two flops in the synchronizer is cleared at once by ``rst_n``. Its
       output ``ack_enable`` clears ``cfg_ack`` and ``snap_ack``
       asynchronously, so no acknowledge leaves the core from power-up until the internal reset
       has been asserted at a ``clk`` edge. The hclk side then waits, and the core captures
       again once its reset has ended. The core may load its holding registers in those first
       edges, and its reset or the later capture overwrites them. R13 still holds. Capture and
       every synchronous reset read ``cfg_taken`` and ``snap_taken``, synchronously reset copies
       of the acknowledges, and ``ack_enable`` reaches only the two asynchronous clears, whose
       outputs feed only the hclk synchronizers. The clear is released at the second edge at which
       ``rst_n`` is sampled high, one edge before ``rst`` falls, so both acknowledges still
       sample a low D at the next edge. The release is a timed ``clk`` path.
     - ``tb_csr_powerup`` (register file and reset synchronizer, random power-up states,
       ``clk`` started after SNAP was written, and the transfer of the defaults), which fails
       without the acknowledge chain; ``tb_infra`` (edges of ``ack_enable``); signoff crossings
       and timing
