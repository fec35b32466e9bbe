=========================================
Release 1.1 of sova_dec (run release_1.1)
=========================================

Release 1.1 is commit 0f18c9b: the RTL of release 1.0 with the size check of design review F3
(frozen at f242fcf, proven equivalent at NPAIR = 2), the clock gates and tree clusters of run
``power_1.1``, and the ECO of cf8271c, which repairs slew and capacitance at a 10 % margin and
hold to 14 ps in up to two rounds from the routed database. A clean clone of cf8271c, with its
build folder linked to an empty folder, ran::

   make own-checks NUM_CORES=8

Every stage from synthesis to GDS, the ECO, the own checks and the views ran, and passed. Its
views were committed (0f18c9b), the clone was brought to 0f18c9b (no flow stage ran again: the
commit changes only ``views/`` and its note, which no stage reads), and ran::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
   signoff run signoff/sova_dec.toml -D variant=main -j 8 --release

A second clean clone of cf8271c ran the same ``make own-checks`` at ``NUM_CORES=6`` beside it.
Its ECO logs read the same slack and cell counts in both rounds, and its abstract is byte for
byte the same; it was not signed off.

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
synthesis                  1.3 min      41,496 cells
floorplan and placement    5.4 min
clock tree                 2.4 min
global route               3.7 min      no overflow
detailed route and fill    18.9 min     0 markers
ECO, round 1               29.4 min     686 cells, 1,309 nets routed again
ECO, round 2               12.2 min     5 BUFx2, 10 nets routed again
final and GDS              3.1 min
own checks and views       4.4 min
sign-off                   11 min       ``-j 8``, own checks again, then sign-off
release sign-off           8.8 min      ``-j 8``, ``--release``
=========================  ===========  ==========================================

Synthesis to the end of the own checks took 1 h 21 min, with the 6-thread build on the other
cores.

Verdicts
========

``make signoff`` (``--record``)::

   SIGNOFF PASS sova_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the run's 20 figures to ``signoff.csv`` and compared nothing.

``--release``::

   SIGNOFF PASS sova_dec: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed its 22 items against that ``signoff.csv``, and ``rebuilt`` passed 5 of 5
(the committed views are those of this build).

Results
=======

The figures are those of the ``--release`` run (the ``--record`` run gave the same figures in
``signoff.csv``).

===========================  =================================================================
check                        result
===========================  =================================================================
slack, setup                 +141.7 ps (SS), +440.5 ps (TT), +585.5 ps (FF)
slack, hold                  +35.3 ps (SS), +21.5 ps (TT), +13.6 ps (FF, at the SRAM data pin
                             ``u_pcu.u_cmp1.u_macro/wd_in[41]``)
electrical                   0 pins over; worst slew 261.3 ps at SS, 226.7 ps at FF (limit 320)
clocks                       slew 57.2 ps at TT (limit 60), port registers 56.5 ps from the mean
                             at SS (limit 62.5), port spread 8.9 ps at SS (specification 30)
ir                           VDD 2.00 % (14 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.76 %
                             (12.3 mV at ``u_tbu.u_surv1.u_macro``), of 0.70 V
power                        43.16 mW at TT, workload activity, 100 % of pins annotated
drc                          0 judged, 15,270 markers in 15 stock rules, 47 of 231 windows
routing, lvs                 0 opens, 0 shorts, 0 rule violations
equiv, rtl, gatesim          pass, 24 of 24 netlist runs
bench, coverage              16 of 16 runs, 94.2 % of lines and 93.2 % of branches
mutants                      28 of 30 and 18 of 20 (control)
goals                        8 of 8
own checks                   0 shapes above M7, SLVT 3.85 % (1,732 of 44,977 cells), chains
                             shift, views built and checked (slow, typical and fast models)
===========================  =================================================================

The ECO
=======

==============================  ==============  ==============  ==============
extracted, flow's rules         before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, SS                       +133.0 ps       +132.7 ps       +132.5 ps
hold, SS                        +18.9 ps        +35.0 ps        +35.4 ps
hold, FF                        -5.9 ps         +13.8 ps        +13.9 ps
cells added                                     686             5
nets routed again                               1,309           10
markers                         0               0               0
==============================  ==============  ==============  ==============

::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 607 endpoints with hold violations.
   eco repair: 686 cells added, 0 resized (1 BUFx16f_ASAP7_75t_L, 685 BUFx2_ASAP7_75t_L)
   eco reroute: 1336 nets with changed or moved pins

The flow up to the ECO repeated run ``candidate_1.1`` (the same slack before the ECO). The
slew repair took the candidate's failing write-data net with one BUFx16f. The touched route of
round 1 stopped twice on a scan input with no access point (DRT-1231 at
``u_acs_a.pair_hold[34]/SI`` and ``u_acs_b.links[3].u_link.delay_line[165]/SI``, net ``_04543_``
and then ``_01437_``), each time after its second pass; the third session, with both nets
unrouted as well, read 1,708, 1,258, 1,264, 8 and 0 markers and took 671 s. Round 2 found 5
hold endpoints and routed clean in 648 s with no restart. Round 1 of cf8271c reads no placement
estimate on the routed database, and so differs from run ``eco_rounds`` (686 cells against 616,
and +13.8 ps at FF against +7.8).

Against release 1.0
===================

===========================  ===============  ===============
figure                       release 1.1      release 1.0
===========================  ===============  ===============
power, workload at TT        43.16 mW         49.58 mW
setup at SS                  +141.7 ps        +189.9 ps
hold at FF                   +13.6 ps         +11.2 ps
cell area                    6,405.6 um2      6,941.3 um2
wire length                  215,093 um       238,789 um
synthesis cells              41,496           49,738
===========================  ===============  ===============

Not checked
===========

- The fakeram has one typical Liberty view, so every slack that touches an SRAM, and the power
  and drop, are estimates.
- DRC ran on 47 of the die's 231 windows, as sign-off draws them.
- Four mutants survive (see ``doc/verification.rst``).
- The block was not timed flat inside a top, so the 4 to 6 ps that a top's flat timing can take
  from hold is covered only by the margin.
- The power breakdown by group of this build was not written; the breakdown in run
  ``candidate_1.1`` is of the same flow up to the ECO.
