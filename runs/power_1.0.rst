========================================
Power of release 1.0 (run power_1.0)
========================================

Sign-off gives release 1.0 49.6 mW at TT with the activity of the workload run (12,240 bits in
48,960 cycles at the full rate, one bit every 4 cycles). This record breaks that figure down by
group, unit, clock gate, register group and SRAM, to show where the power goes and what could
reduce it. It reads the files that sign-off wrote in the release build and the routed database,
and changes nothing in the build::

   BUILD=<release build folder of ceed6bb>
   python3 scripts/power/report.py \
       --instances $BUILD/signoff/sova_dec/power/instances.tsv \
       --activity $BUILD/signoff/sova_dec/activity/activity.tcl \
       --report $BUILD/signoff/sova_dec/report.json \
       --odb $BUILD/flow/results/asap7/sova_dec/main/6_final.odb \
       --limits signoff/sova_dec.limits.toml

The script takes the connectivity from the database with ``scripts/power/fanout.tcl`` (one
OpenROAD session, 8 s) and ran in 14 s in all. It exits non-zero on a missing file, a line it
cannot parse, a database that does not hold exactly the cells of the power table, a clock that
passes through logic, and groups that do not add up to sign-off's ``power_mw`` within 0.1 %. We
saw it fail on a copy of ``instances.tsv`` cut at 4 MB (``bad_instances.tsv:35565: 3 fields, not
6``), on one cut at 60,000 lines (``database has 133128 instances, power table 59999``), on an
``activity.tcl`` cut at 1,000 lines (``the closing loop is missing``), and on a table with one
competitor macro's power doubled (``groups add to 50.742 mW, sign-off power_mw 49.583, difference
2.3372 % (NOT within 0.1 %)``).

Groups
======

The groups add up to 49.583 mW, exactly sign-off's figure, and the clock network found by
tracing back from every clock pin (6.998 mW) equals sign-off's own clock group. The SRAM
allowance is the 3.0 mW that the specification's limits add to each macro for the IR drop at
full rate. It is not derived from the activity, yet it is almost half of the total.

====================  ======  ========  =========  =======  ======  =====
group                  cells  internal  switching  leakage   total      %
====================  ======  ========  =========  =======  ======  =====
clock network           1454     4.045      2.949    0.005   6.998   14.1
registers               7519     7.799      0.546    0.020   8.365   16.9
combinational logic    38418     1.936      1.686    0.049   3.671    7.4
hold buffers            1808     0.117      0.080    0.002   0.199    0.4
other flow buffers      1503     0.122      0.874    0.002   0.998    2.0
SRAM macros                8     4.307      0.014    1.031   5.352   10.8
SRAM allowance             8    24.000      0.000    0.000  24.000   48.4
total                 133128    42.326      6.149    1.109  49.583  100.0
====================  ======  ========  =========  =======  ======  =====

Without the allowance the block draws 25.6 mW, and the clock is the largest part of it. The
registers' 7.8 mW of internal power is almost all at their clock pins, because 7,030 of the
7,519 flops take a clock edge in at least 95 % of the cycles and 144 more (trace-back) in 94 %.
The others are the AHB slave's 217 flops on ``hclk``, at half the rate, and the monitor's 128. The
tree is 687 leaf buffers with 11 sinks each on average and 155 buffers above them, all BUFx12
(``CTS_BUF_LIST``), and the leaf buffers alone take 5.31 mW, 3.09 mW of it internal. The 597
dummy loads of the tree builder take 0.25 mW.

Units
=====

Logic and buffers are given to the unit of the nearest register, macro, clock gate or output port
in their fanout (41,727 cells). Clock cells are shared out by the clock pins that they reach. Two
cells have no endpoint at all (``wire4947`` and ``wire4948``, a chain of two buffers that ends on an
unconnected net, 0.002 mW).

==============  =====  =========  =====  =======  =====  ======  ======  ====
unit            clock  registers  logic  buffers   hold    SRAM   total     %
==============  =====  =========  =====  =======  =====  ======  ======  ====
u_acs_a         1.383      2.159  0.987    0.071  0.031   0.000   4.632   9.3
u_acs_b         1.326      1.963  1.128    0.062  0.023   0.000   4.502   9.1
u_pcu           2.470      2.635  1.364    0.695  0.028   8.322  15.513  31.3
u_rmu           0.838      0.840  0.072    0.044  0.001   0.000   1.794   3.6
u_tbu           0.213      0.147  0.054    0.050  0.059  13.693  14.216  28.7
u_dly           0.221      0.142  0.033    0.029  0.017   7.338   7.779  15.7
u_in            0.188      0.164  0.022    0.035  0.032   0.000   0.441   0.9
u_csr           0.275      0.263  0.004    0.000  0.006   0.000   0.548   1.1
u_mon           0.048      0.032  0.005    0.000  0.003   0.000   0.088   0.2
top             0.036      0.019  0.003    0.009  0.000   0.000   0.068   0.1
==============  =====  =========  =====  =======  =====  ======  ======  ====

Clock gates
===========

The unit gates are open nearly all the time at the full rate, so they save little in this
workload. The two arrays run an iteration of 20 cycles back to back, and the path-compare unit
has a step, a sweep or an ML bit in almost every cycle. Only the monitor's gate (open for each
presented bit, one cycle in 4) and the SRAM gates close for long. 585 flops have no gate: 373 of
the AHB slave (217 on ``hclk``), 153 of the input unit, 54 of the release unit and 5 at the top.

=========================  =====  =====  ======  =================  =========
gate                        open  flops  macros  enable             P(enable)
=========================  =====  =====  ======  =================  =========
u_cg_acs_a.u_icg           0.998   1578       0  acs_a_enable           0.998
u_cg_acs_b.u_icg           0.984   1468       0  acs_b_enable           0.984
u_pcu.u_cg.u_icg           0.985   3482       0  u_pcu.enable           0.985
u_tbu.u_cg.u_icg           0.937    144       0  u_tbu.enable           0.937
u_dly.u_cg.u_icg           0.991    134       0  u_dly.enable           0.991
u_mon.u_cg.u_icg           0.245    128       0  u_mon.enable           0.245
u_pcu.u_cmp0.u_cg.u_icg    0.475      0       1  u_pcu.u_cmp0.ce        0.475
u_dly.u_delay0.u_cg.u_icg  0.248      0       1  u_dly.u_delay0.ce      0.248
u_tbu.u_surv0.u_cg.u_icg   0.135      0       1  u_tbu.u_surv0.ce       0.135
=========================  =====  =====  ======  =================  =========

The other macro gates read the same as their pairs (0.475, 0.248, and 0.133 to 0.135).

Register groups
===============

Q is the changes of a flop's output per ``clk`` cycle and clock the share of cycles with an edge
at its clock pin, both averaged over the group. A group is quiet when Q is below 0.05 with the
clock in at least 95 % of the cycles. The script finds 86 quiet groups of 3,530 flops that take
3.30 mW. These are the first lines of its 40.

================================  =====  =====  =====  =====  =====
register group                    flops     mW      Q  clock  flag
================================  =====  =====  =====  =====  =====
u_acs_a.links.u_link.delay_line     900  1.173  0.255   1.00
u_acs_b.links.u_link.delay_line     900  1.158  0.252   0.98
u_pcu.banks.u_queue.data            768  0.699  0.004   0.98  quiet
u_rmu.flag_ring                     500  0.462  0.001   0.98  quiet
u_pcu.ring_diff                     384  0.349  0.002   0.98  quiet
u_pcu.stages.u_stage.row_q          320  0.302  0.025   0.98  quiet
u_rmu.buffer_rel                    288  0.264  0.002   0.98  quiet
u_pcu.traces.u_trace.state          192  0.263  0.184   0.98
u_acs_a.links.u_link.head           160  0.222  0.256   1.00
u_acs_b.links.u_link.head           160  0.213  0.253   0.98
u_pcu.traces.u_trace.value          192  0.179  0.011   0.98  quiet
u_acs_b.st_delta                    120  0.170  0.343   0.98
u_acs_a.u_reu.u_link3.delay_line     96  0.155  0.465   1.00
u_pcu.ml_fifo                       127  0.124  0.009   0.98  quiet
u_in.buffer                         100  0.094  0.013   1.00  quiet
================================  =====  =====  =====  =====  =====

- The delay lines of the ACS links are the largest group. Each link holds a stage's 10-bit
  metrics in shift chains until the next stage's butterflies read them at a fixed tap (chains of
  1/1, 2/3, 3/5, 5/9 and 9/17 per lane at NPAIR = 2, ACS array note, Switch-and-delay networks).
  Every chain shifts in every cycle of the array's gated clock, and a metric bit changes in a
  quarter of the cycles. Links 3 and 4 hold 680 of each array's 1,100 metric flops.
- The quiet groups are storage that is written in one place at a time but clocked as a whole.
  Synthesis maps their write enables to a hold multiplexer in front of the scan flop, so every
  bit takes a clock edge in every cycle of the unit's gate. The competitor bank queues (12 rows
  of 64 bits) fill only when a finished row meets a sweep read. The RMU flag ring writes one of
  its 20 entries per iteration of array B (every 20 cycles), the PCU row ring one of 64 entries
  per trellis step (every 4 cycles), and the RMU result buffer two of 48 entries per sweep result.
  The ML FIFO takes one ML bit at a time and shifts at ``b_start``. The hold multiplexer is
  visible in the netlist: the D pin of ``u_rmu.flag_ring[3][7]`` comes from an AOI21 that takes
  the flop's own QN.

SRAMs
=====

Clocked is the share of ``clk`` cycles with an edge at the macro's clock pin, which is the
access rate, because each macro has its own gate that opens on its chip enable. CE and WE give
the share of time asserted and the changes per cycle.

======================  ======  =========  =======  =============  =============
macro                   own mW  allowance  clocked             CE             WE
======================  ======  =========  =======  =============  =============
u_dly.u_delay0.u_macro   0.669      3.000    0.248  0.248 / 0.397  0.125 / 0.249
u_dly.u_delay1.u_macro   0.669      3.000    0.248  0.248 / 0.397  0.125 / 0.249
u_pcu.u_cmp0.u_macro     1.159      3.000    0.475  0.475 / 0.154  0.123 / 0.185
u_pcu.u_cmp1.u_macro     1.163      3.000    0.475  0.475 / 0.172  0.123 / 0.172
u_tbu.u_surv0.u_macro    0.425      3.000    0.135  0.135 / 0.270  0.101 / 0.201
u_tbu.u_surv1.u_macro    0.425      3.000    0.135  0.135 / 0.270  0.100 / 0.201
u_tbu.u_surv2.u_macro    0.422      3.000    0.134  0.134 / 0.267  0.099 / 0.198
u_tbu.u_surv3.u_macro    0.421      3.000    0.133  0.133 / 0.267  0.099 / 0.198
======================  ======  =========  =======  =============  =============

- A competitor bank is accessed in 47.5 % of the cycles. Per segment of 16 positions each bank
  takes 8 row writes and 23 sweep reads (rows a+45 down to a, two a cycle), and a segment lasts
  64 cycles at NPAIR = 2, so the bank is busy 31 cycles in 64 (48 %). The bank table of the back
  units note gives the segment as 38.4 cycles, which is its time at NPAIR = 4.
- The delay macros take alternate pairs, so each one writes a pair every 8 cycles and reads it
  back once, 25 % in all.
- The survivor banks are written in about 10 % of the cycles and read for trace-back in about
  3.5 %.

Levers
======

The estimates below are scaled from the figures above, and none was built or run.

- Clock gates on the quiet storage (queue rows, row ring, flag ring, result buffer, trace values,
  ML FIFO, input buffer): those 2,700 flops take about 2.5 mW, and their leaf buffers about
  1.9 mW (0.71 uW a sink). A gate per entry or row would save about 4 mW. Q is only a lower
  bound of how often an entry loads, so this is an upper estimate. Made as an RTL change, it
  would change the frozen RTL. Clock gates that synthesis inserts on the load enables need none.
- Smaller leaf buffers: the leaf BUFx12 drive 11 sinks each. Their internal power is 3.1 mW of
  their 5.3, and BUFx6f or BUFx4 take 0.48 or 0.34 of BUFx12's internal energy in the kit's
  Liberty, so about 1.5 to 2 mW. The tree then must be rebalanced against the 11.2 ps of hold at FF.
- The SRAM allowance: scaled by the measured access rates it would be 5.9 mW instead of 24 mW.
  This changes the estimate, not the silicon, and needs a characterised SRAM model.
- The ACS delay chains of links 3 and 4 (1,360 flops with their clock, about 2.7 mW) as circular
  buffers that write one entry a cycle: about 1 mW after the added read multiplexers, which then
  sit on the ACS ring path.

Not checked
===========

- The fakeram has one typical Liberty view, so the macros' own power is an estimate.
- Glitches are not counted, as in sign-off. Only the TT corner and the one workload were read.
- The attribution of logic follows the nearest endpoint, with ties going to the unit with more
  endpoints at that depth, so logic shared between units goes to one of them.
