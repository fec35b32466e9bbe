=========================================
Release 1.2 of sova_dec (run release_1.2)
=========================================

Release 1.2 is the RTL frozen at f1d29b1 (the acknowledge chain of design review F4) with the
flow of 5dada72, whose tree stage lifts the leaf buffers of late port registers and whose ECO
route lists every pin without access in a failed session. A clean clone of 5dada72, with its
build folder linked to an empty folder, ran::

   make route NUM_CORES=8
   make own-checks NUM_CORES=8

Every stage from synthesis to GDS, the ECO, the own checks and the views ran, and passed. Its
views were committed (19c6f56), the pending list was removed (eaf1dc1), the clone was brought to
eaf1dc1 (no flow stage ran again: those commits change no input of a stage), and ran::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

Its ``signoff.csv`` was committed (35aaa84), the clone was brought to 35aaa84, and ran::

   signoff run signoff/sova_dec.toml -D variant=main -j 8 --release

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
synthesis                  1.9 min
floorplan and placement    11 min
clock tree                 6.0 min      6 leaf buffers lifted, 3,281 hold buffers
global route               8.3 min      no overflow
detailed route and fill    49.5 min     0 markers
ECO, round 1               54 min       646 BUFx2, one restart (DRT-1231)
ECO, round 2               32 min       14 BUFx2, no restart
final and GDS              6 min
own checks and views       70 min
sign-off                   26 min       ``-j 8``, own checks again, then sign-off
=========================  ===========  ==========================================

Port registers
==============

Run ``candidate_1.2`` failed ``clocks``: its 21 port registers lay 68.6 ps after the mean at SS
(limit 62.5 ps). The tree builder puts every port register on the ungated register tree, which it
delays behind a chain of 14 BUFx12 to the latest of the gated trees. The tree stage now lifts
each leaf buffer that drives a port register more than 30 ps after the mean onto the net one
buffer further up, one level a round. In the tree stage of this run::

   [INFO FLW-0076] port registers: leaf buffer clkbuf_3_0_0_clk_regs onto clknet_0_clk_regs
   [INFO FLW-0076] port registers: leaf buffer clkbuf_3_1_0_clk_regs onto clknet_0_clk_regs
   [INFO FLW-0076] port registers: leaf buffer clkbuf_3_5_0_clk_regs onto clknet_0_clk_regs
   [INFO FLW-0076] port registers: leaf buffer clkbuf_3_5_0_clk_regs onto clk_regs
   [INFO FLW-0076] port registers: leaf buffer clkbuf_3_0_0_clk_regs onto clk_regs
   [INFO FLW-0076] port registers: leaf buffer clkbuf_3_1_0_clk_regs onto clk_regs
   [INFO FLW-0070] port registers: 21, 6 leaf buffers lifted, 0 clock buffers added, offsets -6.0 to 5.5 ps at the slow corner

The same lift, applied to the tree of ``candidate_1.2`` in a separate session before the run,
gave the same offsets. The other registers of the three leaves move with them. The repair
after the tree put in 3,281 hold buffers (3,295 in ``candidate_1.2``).

==============================  ==================  ==================
slow corner                     candidate_1.2       release_1.2
==============================  ==================  ==================
port registers, before routing  +44.4 to +54.3 ps   -6.0 to +5.5 ps
port registers, routed          468.9 to 479.8 ps   422.0 to 429.6 ps
mean of all ``clk`` registers   411.5 ps            411.7 ps
furthest from the mean          68.3 ps             17.9 ps
sign-off ``port_skew``          68.6 ps (fails)     18.5 ps
==============================  ==================  ==================

The routed figures are from the project's clock report, the sign-off figures from ``clocks``.

Verdicts
========

``make signoff`` (``--record``)::

   SIGNOFF PASS sova_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the run's 20 figures to ``signoff.csv`` and compared nothing. ``rebuilt`` passed
5 of 5 against the committed views.

``--release``::

   SIGNOFF PASS sova_dec: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed its 22 items against that ``signoff.csv``, and ``rebuilt`` passed 5 of 5. Every
figure of the two runs is the same but the mutants: at the release bars only the design's own
bench counts, and there mutant 21 (``u_rst_sync.ack_stage`` never reset), which only the extra
bench ``tests/bench/sova_dec_reset_tb.sv`` catches, survives. The ``--release`` run reads 27 of
30 (90 %, at least 85) and 18 of 20 (control); the ``--record`` run reads 28 of 30 and 18 of 20.

Results
=======

The figures are those of the ``--record`` run.

===========================  =================================================================
check                        result
===========================  =================================================================
slack, setup                 +129.3 ps (SS), +450.4 ps (TT), +530.2 ps (FF)
slack, hold                  +34.0 ps (SS), +17.9 ps (TT), +5.4 ps (FF), the last two at
                             ``u_tbu.write_valid/D`` from ``u_acs_a.u_reu.row_write``
electrical                   0 pins over; worst slew 269.1 ps at SS, 269.4 ps at FF (limit 320)
clocks                       slew 46.3 ps at TT (limit 60), port registers 18.5 ps from the mean
                             at SS (limit 62.5), port spread 7.6 ps at SS (specification 30)
ir                           VDD 2.01 % (14.0 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.74 %
                             (12.2 mV at ``u_tbu.u_surv1.u_macro``), of 0.70 V
power                        43.07 mW at TT, workload activity, 100 % of pins annotated
drc                          0 judged, 14,987 markers in 15 stock rules, 47 of 231 windows
routing, lvs                 0 router violations; lvs 7 of 7
equiv, rtl, gatesim          pass, 24 of 24 netlist runs
bench, coverage              16 of 16 runs, 94.3 % of lines and 93.3 % of branches
mutants                      28 of 30 and 18 of 20 (control); 27 of 30 at the release bars
goals                        8 of 8
own checks                   0 shapes above M7, SLVT 3.84 % (1,732 of 45,134 cells), chains
                             shift, views built and checked (slow, typical and fast models)
===========================  =================================================================

The ECO
=======

==============================  ==============  ==============  ==============
extracted, flow's rules         before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, SS                       +122.5 ps       +122.2 ps       +122.3 ps
hold, SS                        +18.8 ps        +34.2 ps        +34.1 ps
hold, FF                        -1.2 ps         +5.9 ps         +5.8 ps
cells added                                     646             14
nets routed again                               1,298           55
markers                         0               0               0
==============================  ==============  ==============  ==============

Round 1's touched route stopped once on ``u_csr.u_core.snap_hold_bits[15]/SI`` (DRT-1231, net
``_04266_``), the pin that also stopped ``candidate_1.2``; the second session routed clean in
1,743 s. Round 2 routed clean in 1,738 s with no restart.

Hold at ``u_tbu.write_valid``
-----------------------------

The ECO aims at 14 ps at FF and ended at +5.8 ps (sign-off +5.4 ps) at ``u_tbu.write_valid/D``,
as in ``candidate_1.2``. A separate session replayed round 2 of ``candidate_1.2`` with a report
of that path before and after the repair. The repair put no buffer on the path, but buffered
another load of the net ``_00259_`` at the output of ``u_acs_a.u_reu.row_write``. The resizer
then estimates that net from placement: 6.90 fF against 4.02 fF extracted, which slowed the
flop's clock-to-output from 39.3 to 45.9 ps and the next gate from 16.5 to 20.4 ps, and the
endpoint read +17.4 ps where the extraction after routing reads +5.9 ps again::

   PROBE before repair_timing   6.71   slack (MET)
   PROBE after repair_timing   17.37   slack (MET)

Over a sample of 2,200 nets of that build, extracted wire capacitance was 0.87 of the placement
estimate at the median, with deciles from 0.54 to 1.24, so no single scale on the estimate
would correct it. The fix is open (see the README).

Against release 1.1
===================

===========================  ===============  ===============
figure                       release 1.2      release 1.1
===========================  ===============  ===============
power, workload at TT        43.07 mW         43.16 mW
setup at SS                  +129.3 ps        +141.7 ps
hold at FF                   +5.4 ps          +13.6 ps
port registers from mean     18.5 ps          56.5 ps
clock slew at TT             46.3 ps          57.2 ps
cell area                    6,401.3 um2      6,405.6 um2
wire length                  212,690 um       215,093 um
synthesis cells              41,175           41,496
===========================  ===============  ===============

Not checked
===========

- The fakeram has one typical Liberty view, so every slack that touches an SRAM, and the power
  and drop, are estimates.
- DRC ran on 47 of the die's 231 windows, as sign-off draws them.
- Four mutants survive the whole run (see ``doc/verification.rst``), and a fifth, mutant 21,
  survives the design's own bench, which alone counts at the release bars.
- The block was not timed flat inside a top. Hold at FF is +5.4 ps, which covers the 4 to 6 ps
  that a top's flat timing can take from it only at its low end.
- The power breakdown by group of this build is in ``power_1.2.rst``.
