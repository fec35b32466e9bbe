==================================================
Power recovery for release 1.1 (runs cg to cgd)
==================================================

Release 1.0 draws 49.6 mW at TT with the workload's activity, of which 24.0 mW is the fixed
3.0 mW allowance of the eight SRAMs. The power report of that build (run ``power_1.0``) put most
of the other 25.6 mW in the clock: 7,519 flops took 8.4 mW, almost all of it at their clock pins,
and the tree took 7.0 mW, 5.3 mW of it in 687 leaf buffers of 11 sinks each. 3,530 flops in
groups that load in fewer than 5 % of the cycles (the competitor bank queues, the release unit's
flag ring and result buffer, the row ring and row buffers of the path-compare unit, the trace
values, the ML FIFO) had a hold multiplexer in front of each flop and took a clock edge in
every cycle of their unit's gate, which is open in 98 % of the cycles.

We judged each change after the clock tree with ``make power-estimate`` (the workload on the
database's netlist, placement parasitics), which read 49.77 mW on release 1.0's tree database
against sign-off's 49.58 mW for its final block.

Changes
=======

- Clock gates at synthesis (variant cg). Yosys's ``clockgate`` puts every set of at least 4
  flops with one load enable behind an ICGx2, ahead of flop mapping, and ``flow/synth.tcl`` ties
  the gates' SE to ``scan_en``. 197 gates now hold 3,900 flops, and about 3,900 multiplexers
  went, so the block has 43,138 cells at placement against 50,631. The RTL is unchanged.
- Larger leaf clusters (variant cgc). Behind the new gates the tree builder's own clustering
  built 1,312 buffers. Clusters of up to 30 sinks within 60 um built 1,059, with 353 dummy loads
  against 620.

Two more were tried on the cg placement and dropped. BUFx4 as the leaf buffer (variant cgb)
built 1,633 buffers and put the port registers 81 ps after the mean arrival, over the 62.5 ps
budget. ``-balance_levels`` (variant cgd) built exactly the tree of cg.

Before and after the tree
=========================

Power estimates after the tree (mW, TT, workload run, placement parasitics):

=====================  ===========  ======  ======
group                  release 1.0  cg      cgc
=====================  ===========  ======  ======
clock network          6.92         5.07    3.70
registers              8.39         5.54    5.54
combinational          4.97         4.54    4.44
hold buffers           0.15         0.24    0.24
SRAMs (own)            5.34         5.34    5.34
SRAM allowance         24.00        24.00   24.00
total                  49.77        44.73   43.25
=====================  ===========  ======  ======

The clock report of each tree database (slow corner, placement parasitics, clock wires as M5):

=============================  ===========  ======  ======  ======
item                           release 1.0  cg      cgb     cgc
=============================  ===========  ======  ======  ======
clock gates                    14           211     211     211
tree buffers and inverters     822          1,312   1,633   1,059
dummy loads                    581          620     759     353
insertion delay, mean (ps)     372.2        458.5   515.6   460.4
skew over all registers (ps)   86.3         119.4   167.9   145.7
port registers from mean (ps)  46.4         49.3    81.0    47.4
sink slew, largest (ps)        44.1         52.5    52.5    60.0
tree-stage hold buffers        1,149        2,881   3,518   2,835
=============================  ===========  ======  ======  ======

The registers lost a third of their power and the clock network almost half. In the cgc
estimate's activity, 178 of the 211 gates are open in fewer than 5 % of the ``clk`` cycles, 22
in 5 to 50 % and 6 in 50 to 80 %. The five open more often are those of the RTL in front of
arrays A and B, the path-compare unit, the delay unit and the trace-back unit (94 to 99.8 %), so
every gate of synthesis closes at least a fifth of the time. The gates' own
clock pins and the buffers behind them count in the clock network.

After routing
=============

The build of cgc's flow from a clean checkout (run ``candidate_1.1``) read 43.15 mW at sign-off,
0.1 mW under the estimate after its tree: clock network 3.67 mW, registers 5.52 mW,
combinational 4.61 mW and the SRAMs 29.35 mW. The design's own part fell from 25.6 to 19.2 mW,
25 % less, against the 15 % of the target. That build is not signed off (see
``candidate_1.1.rst``).

Judged and left
===============

- Hold buffers. Release 1.0 has 1,808, 0.20 mW in all. The tree stage of cg inserted 2,881,
  because a gated leaf is clocked later or earlier than the free leaves around it, and the scan
  links and data paths between them see that skew. Of their 3,225 loads, 950 are further hold
  buffers, 1,276 logic pins, 762 the D, SI or SE pins of flops (89 of them the queue rows' scan
  inputs) and 237 SRAM pins. At 0.24 mW they cost less than any change to the tree that would remove them.
- Threshold voltage and sizes. Leakage is 1.11 mW, and 1.03 mW of it is the SRAMs'. The standard
  cells leak 0.08 mW, with SLVT on 5 % of them, so a change of flavour can save no more than that.
  Downsizing on paths with margin was not run.
- Switching that no output uses. The ACS delay lines (1,800 flops, 2.3 mW with their clock pins
  in release 1.0) shift in every cycle of the array's gate. As circular buffers they would save
  about 1 mW, with read multiplexers on the ACS loop, which is the block's critical path. The
  competitor banks are clocked in 47.5 % of the cycles for 23 sweep reads and 8 row writes per
  segment of 16 positions. Neither was changed, since both are RTL changes and the target was
  met without them.
