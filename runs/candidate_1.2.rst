==============================================
Candidate for release 1.2 (run candidate_1.2)
==============================================

The candidate is the RTL frozen at f1d29b1: release 1.1 with the acknowledge chain of design
review F4 in the reset synchronizer and the register file, and with the chain's first flop kept
apart from the synchronizer's in synthesis. The flow is that of release 1.1. A clean clone of
f1d29b1, with its build folder linked to an empty folder, ran::

   make own-checks NUM_CORES=8

Every stage from synthesis to GDS and the ECO passed. The own checks then stopped on the
project's clock report at SS, so the shift simulation and the views were made on their own
(``make check-scan views check-views``, both passed), and the clone, brought to 4fde3e8 (no stage
input changed), ran the sign-off without ``--record``::

   signoff run signoff/sova_dec.toml -D variant=main -j 7

A clean clone of 32bd533 ran ``bash .ci/run`` with ``NUM_CORES=6`` beside the first two hours of
the build, which slowed detailed routing to 47 minutes (18.9 in release 1.1).

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
synthesis                  2.4 min
placement                  8.1 min      global and detailed
clock tree                 4.0 min
global route               8.9 min      no overflow
detailed route and fill    47.2 min     0 markers, beside CI
ECO, round 1               2 h          657 BUFx2, five route sessions
ECO, round 2               30 min       15 BUFx2, one route session
final and GDS              6 min
=========================  ===========  ==========================================

The clock report
================

::

   CLOCK clk (port clk, period 1250.0 ps, propagated)
     insertion delay                min 360.7  mean 411.5  max 493.1 ps
     skew over all registers        132.4 ps
     port registers                 21, arrivals 468.9 to 479.8 ps, skew 10.9 ps
     furthest from the mean         68.3 ps (u_rmu.dec_valid$_DFF_P_/CLK at 479.8 ps)
   FAIL port_skew/clk: 68.3 ps from the mean of 411.5 ps, at most 62.5 ps (5 % of the period)

The port registers arrive within 10.9 ps of each other, so their spread is far inside the
specification's 30 ps. They are all late against the mean. In release 1.1 they arrived at 469.3
to 478.2 ps against a mean of 422.1 ps (56.5 ps at most); here the registers as a whole arrive
10.6 ps earlier, while the port registers do not. The port balance of the tree stage adds clock
buffers only, so it can delay early port registers but cannot make late ones earlier. The fix
is in the tree: a shallower branch for the port registers, or a later mean. It needs a build
from the clock tree on, which did not fit this run.

Verdict
=======

::

   FAIL  clocks       15 of 16 items passed, 619 s
           fail port_skew/func/SS/clk: 0.06855 ns (at most 0.0625), u_rmu.dec_valid$_DFF_P_/CLK at 0.4787, mean 0.4101; 8 of 21 port registers over
   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 640, recorded as 624 (within 0.02)
   SIGNOFF FAIL sova_dec (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` compare with the views and ``signoff.csv`` of release 1.1, which stay
committed, so they fail by design. Of ``record``'s 22 figures only the excepted endpoints moved
by more than 2 %. Port skew passes at TT (52.7 ps) and FF (44.3 ps).

Results
=======

===========================  =================================================================
check                        result
===========================  =================================================================
slack, setup                 +127.2 ps (SS), +448.7 ps (TT), +498.8 ps (FF)
slack, hold                  +34.6 ps (SS), +19.1 ps (TT), +6.4 ps (FF)
electrical                   0 pins over; worst slew 277.9 ps at SS, 279.0 ps at FF (limit 320)
clocks                       slew 46.2 ps at TT (limit 60), port registers 68.6 ps from the mean
                             at SS (limit 62.5, fails), port spread 10.9 ps at SS
ir                           VDD 2.01 % (14.0 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.74 %
                             (12.2 mV at ``u_tbu.u_surv1.u_macro``), of 0.70 V
power                        43.07 mW at TT, workload activity
drc                          0 judged, 15,001 stock markers
routing, lvs                 0 opens, 0 shorts, 0 rule violations
equiv, rtl, gatesim          pass, 24 of 24 netlist runs
crossings                    6 of 6, the reset scheme with both chains of ``sova_reset_sync``
bench, coverage              16 of 16 runs, 94.3 % of lines and 93.3 % of branches
mutants                      28 of 30 and 18 of 20 (control)
goals                        8 of 8
own checks                   0 shapes above M7, SLVT 3.84 % (1,732 of 45,158 cells), chains
                             shift, views built and checked; clock report failed at SS
===========================  =================================================================

Against release 1.1
===================

===========================  ===============  ===============
figure                       candidate 1.2    release 1.1
===========================  ===============  ===============
power, workload at TT        43.07 mW         43.16 mW
setup at SS                  +127.2 ps        +141.7 ps
hold at FF                   +6.4 ps          +13.6 ps
port registers from mean     68.6 ps          56.5 ps
cell area                    6,403.1 um2      6,405.6 um2
wire length                  212,738 um       215,093 um
synthesis cells              41,175           41,496
===========================  ===============  ===============

The ECO
=======

==============================  ==============  ==============  ==============
extracted, flow's rules         before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, SS                       +120.0 ps       +119.7 ps       +119.6 ps
hold, SS                        +18.5 ps        +34.2 ps        +34.2 ps
hold, FF                        -3.6 ps         +6.7 ps         +6.8 ps
cells added                                     657             15
markers                         0               0               0
==============================  ==============  ==============  ==============

::

   [INFO RSZ-0046] Found 606 endpoints with hold violations.
   eco repair: 657 cells added, 0 resized (657 BUFx2_ASAP7_75t_L)
   eco reroute: 1323 nets with changed or moved pins

No pin needed a slew or capacitance repair this time. The touched route of round 1 stopped four
times on a pin with no access point (DRT-1231), each time in its second pass, and restarted in a
new session with that pin's net unrouted as well::

   eco route: u_pcu.stage_row\[179\] is listed for a new session, for u_pcu.stages\[2\].u_stage.row_q\[51\]$_DFFE_PP_/D
   eco route: _04266_ is listed for a new session, for u_csr.u_core.snap_hold_bits\[15\]$_DFFE_PP_/SI
   eco route: u_tbu.trace_state\[1\] is listed for a new session, for u_tbu.buffer\[20\]$_DFFE_PP_/D
   eco route: net3600 is listed for a new session, for u_pcu.window\[1\]\[6\]$_DFFE_PP_/SE

The second session had printed both ``snap_hold_bits[15]/SI`` and ``u_tbu.buffer[20]/D``, and
the route script lists only the first pin that a session prints, so one restart was spent on a
pin that was already known. The fifth session read 1,812, 1,330, 1,338, 14 and 0 markers and took
1,894 s. Round 2 found 18 hold endpoints, put in 15 BUFx2 and routed clean in one session
(1,593 s), but hold at FF stayed at +6.8 ps at ``u_tbu.write_valid``, short of the 14 ps aim.

Not checked
===========

- ``--release`` was not run, since the block fails ``clocks``.
- The fakeram has one typical Liberty view, so every slack that touches an SRAM, and the power
  and drop, are estimates.
- Why the ECO's hold repair at ``u_tbu.write_valid`` did not hold after routing was not found.
