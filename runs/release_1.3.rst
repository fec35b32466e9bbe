=========================================
Release 1.3 of sova_dec (run release_1.3)
=========================================

Release 1.3 is the RTL frozen at f1d29b1 with the flow of 25fe71d, whose ECO buffers the pins of
endpoints that a round's repair left under the hold margin and fails under a floor of 10 ps.
Release 1.2 had kept +5.4 ps of hold at FF at ``u_tbu.write_valid``, against the 10 ps that the
block keeps for a top's flat timing.

Build
=====

A clean clone of 25fe71d had its build folder linked to a copy of the build folder of run
``release_1.2``. Up to the routed and filled database the stage inputs of 25fe71d are those of
5dada72, so the content stamps passed synthesis to routing through and ``make`` reported only::

   stamp: eco changed
   stamp: final changed

The clone then ran::

   make own-checks NUM_CORES=8

which ran the whole ECO, the final stage, the own checks and the views. Its views were committed
(2676944), the clone was brought to 2676944 (no stage ran again) and ran::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

Its ``signoff.csv`` was committed (7a595e7), the clone was brought to 7a595e7, and ran::

   signoff run signoff/sova_dec.toml -D variant=main -j 8 --release

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
ECO, round 1               58 min       646 BUFx2, one restart (DRT-1231)
ECO, round 2               27 min       18 BUFx2 at endpoint pins, no restart
ECO, round 3               35 min       3 BUFx2 at endpoint pins, one restart
final and GDS              5 min
own checks and views       38 min
sign-off                   26 min       ``-j 8``, own checks again, then sign-off
=========================  ===========  ==========================================

The ECO
=======

Round 1 is the repair of release 1.2 and gave the same result (646 BUFx2, 1,298 nets routed
again, +5.9 ps at FF). Round 2 read that extraction, found 18 endpoints under 14 ps and put one
BUFx2 in front of each pin::

   eco hold: 18 endpoints under 14 ps as extracted
   eco hold: u_tbu.write_valid$_SDFF_PP0_/D 5.9 ps extracted, 1 buffers add 9.4 ps, setup 727.6 ps
   eco hold: u_tbu.best_slot[1]$_SDFFE_PP0P_/D 10.3 ps extracted, 1 buffers add 9.6 ps, setup 712.3 ps
   eco hold: u_csr.u_core.snap_ack$_DFF_PN0_/RESETN 12.3 ps extracted, 1 buffers add 11.7 ps, setup 1040.5 ps

Two of the 18 are the acknowledges' clear pins, whose removal check the extraction read at
12.3 and 12.4 ps. After round 2 the worst endpoint was ``u_dly.u_delay0.u_macro/wd_in[1]`` at
+9.95 ps, which had read +14.57 ps before. Its driver ``place2929`` also drives the same bit of
the other delay SRAM, and that pin got a buffer in round 2. The SRAM's data pin loads 5 fF and
the buffer's input less than 1 fF, so the driver net fell from 11.58 to 7.41 fF and the path
reached the first SRAM 4.6 ps sooner. Round 3 buffered both of its pins under 14 ps and
``u_pcu.u_cmp0.u_macro/wd_in[13]`` (+14.0 ps)::

   eco hold: u_dly.u_delay0.u_macro/wd_in[1] 9.9 ps extracted, 1 buffers add 15.9 ps, setup 933.1 ps
   eco hold: u_dly.u_delay0.u_macro/wd_in[5] 10.4 ps extracted, 1 buffers add 15.7 ps, setup 931.4 ps
   eco hold: u_pcu.u_cmp0.u_macro/wd_in[13] 14.0 ps extracted, 1 buffers add 17.3 ps, setup 381.6 ps
   eco: hold floor of 10 ps met at both corners (slow 122.02 34.17 fast 529.13 13.62 )

==============================  ==========  ==========  ==========  ==========
extracted, flow's rules         before      round 1     round 2     round 3
==============================  ==========  ==========  ==========  ==========
setup, SS                       +122.5 ps   +122.2 ps   +122.3 ps   +122.0 ps
hold, SS                        +18.8 ps    +34.2 ps    +34.1 ps    +34.2 ps
hold, FF                        -1.2 ps     +5.9 ps     +9.9 ps     +13.6 ps
cells added                                 646         18          3
nets routed again                           1,298       62          33
route sessions                              2           1           2
==============================  ==========  ==========  ==========  ==========

Round 1 stopped once on ``u_csr.u_core.snap_hold_bits[15]/SI`` and round 3 once on
``u_pcu.ring_diff[1][184]/SE`` (DRT-1231), the same pins as in ``release_1.2`` and ``eco_pins``.
The worst endpoint after round 3 is ``u_pcu.ring_diff[1][23]/SI`` at +13.6 ps, which read over
14 ps before round 3 and lost about 0.5 ps to its routing, as in ``eco_pins``. The stage ends
after three rounds, under the 14 ps aim but over the floor.

Verdicts
========

``make signoff`` (``--record``)::

   SIGNOFF PASS sova_dec: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed 5 of 5 against the committed views.

``--release``::

   SIGNOFF PASS sova_dec: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed its 22 items against that ``signoff.csv``, and ``rebuilt`` passed 5 of 5. At
the release bars only the design's own bench counts, and there mutant 21, which only the extra
bench ``tests/bench/sova_dec_reset_tb.sv`` catches, survives (27 of 30 and 18 of 20).

Results
=======

The figures are those of the ``--record`` run.

===========================  =================================================================
check                        result
===========================  =================================================================
slack, setup                 +129.0 ps (SS), +450.2 ps (TT), +530.4 ps (FF)
slack, hold                  +34.1 ps (SS), +21.2 ps (TT), +13.1 ps (FF); at FF at
                             ``u_pcu.u_cmp1.u_macro/wd_in[36]``
removal                      +110.7 ps (SS), +74.2 ps (TT), +50.9 ps (FF), at
                             ``u_csr.u_core.snap_ack/RESETN``
electrical                   0 pins over; worst slew 269.1 ps at SS, 269.4 ps at FF (limit 320)
clocks                       slew 46.3 ps at TT (limit 60), port registers 18.4 ps from the mean
                             at SS (limit 62.5)
ir                           VDD 2.01 % (14.0 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.74 %
                             (12.2 mV at ``u_tbu.u_surv1.u_macro``), of 0.70 V
power                        43.07 mW at TT, workload activity, 100 % of pins annotated
drc                          0 judged, 14,987 markers in 15 stock rules, 47 of 231 windows
routing, lvs                 0 router violations; lvs 7 of 7
equiv, rtl, gatesim          pass, 24 of 24 netlist runs
bench, coverage              16 of 16 runs, 94.3 % of lines and 93.3 % of branches
mutants                      28 of 30 and 18 of 20 (control), 27 of 30 by the own bench alone
goals                        8 of 8
own checks                   0 shapes above M7, chains shift (8 of 8), views built and checked
                             (slow, typical and fast models), port spread 7.6 ps at SS
===========================  =================================================================

Against release 1.2
===================

===========================  ===============  ===============
figure                       release 1.3      release 1.2
===========================  ===============  ===============
hold at FF                   +13.1 ps         +5.4 ps
hold at TT                   +21.2 ps         +17.9 ps
setup at SS                  +129.0 ps        +129.3 ps
power, workload at TT        43.07 mW         43.07 mW
port registers from mean     18.4 ps          18.5 ps
cell area                    6,401.8 um2      6,401.3 um2
wire length                  212,735 um       212,690 um
ECO buffers                  667              660
===========================  ===============  ===============

Not checked
===========

- The fakeram has one typical Liberty view, so every slack that touches an SRAM, and the power
  and drop, are estimates. The worst hold at FF is at an SRAM data pin.
- DRC ran on 47 of the die's 231 windows, as sign-off draws them.
- The block was not timed flat inside a top.
- The pin buffers' count leaves out the load that the driver net loses when a 5 fF SRAM pin is
  replaced by a buffer's input, so at an SRAM data pin the routed result reads up to 7 ps less
  than counted, and other SRAM pins on that net gain nothing. The next round and the floor
  cover it, but a fourth round is not run.
- The power breakdown by group was not written again. Only 21 buffers were added against
  release 1.2 (``power_1.2.rst``), and the total is the same to 0.01 mW.
