================================================
Clean-checkout sign-off of the NPAIR = 2 build
================================================

RTL 6f5a605 (NPAIR = 2, frozen) with the flow of a2e5ac8, which adds the ECO stage after routing.
The checkout was cloned into an empty build folder. ``make route FLOW_VARIANT=main NUM_CORES=8``
ran synthesis to the filled, routed database at 5ca709d. The checkout was then brought to a2e5ac8,
which changes no input of those stages (their digests were unchanged, and none of them ran
again). ``make eco`` and ``make signoff FLOW_VARIANT=main NUM_CORES=8 SIGNOFF_ARGS=--record`` then
ran the ECO, fill, GDS, the own checks, the views and the whole sign-off. ``signoff.csv`` is
recorded from this run.

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
synthesis                  4.6 min      49,738 cells
floorplan and placement    21.7 min
clock tree                 7.4 min
global route               11.0 min     50 hold buffers at 10 ps, no overflow
detailed route and fill    50.5 min     0 markers after 7 passes (15,621 after the first)
ECO                        33 min       312 hold buffers, 624 nets routed again
final and GDS              10.6 min
own checks and views       15.6 min
sign-off                   25.4 min     ``-j 8``
=========================  ===========  ==========================================

Verdict
=======

::

   SIGNOFF PASS sova_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 20 figures to ``signoff.csv`` and compared nothing, since ``--record``
was given.

Results
=======

===========================  =================================================================
check                        result
===========================  =================================================================
slack, setup                 +190.0 ps (SS), +484.5 ps (TT), +594.5 ps (FF)
slack, hold                  +29.5 ps (SS), +18.6 ps (TT), +10.4 ps (FF)
clocks                       slew 33.5 ps at TT (limit 60), port registers 48.4 ps from the mean
                             at SS (limit 62.5)
own clock report             ``sym_``/``dec_`` spread 26.9 / 21.0 / 22.9 ps at SS / FF / TT
                             (specification 30)
ir                           VDD 2.05 % (14.4 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.79 %
                             (12.6 mV at ``u_tbu.u_surv1.u_macro``)
power                        49.6 mW at TT, workload activity
drc                          0 judged, 14,344 markers in 14 stock rules, 47 of 231 windows
routing, lvs                 0 opens, 0 shorts, 0 rule violations
equiv, rtl, gatesim          pass, 24 of 24 netlist runs
bench, coverage, mutants     16 of 16, coverage and mutant bars met (four survivors, see below)
goals                        7 of 7
own checks                   0 shapes above M7, SLVT 5.03 % of 50,405 cells, utilization
                             46.7 %, 8 of 8 chains shift, views built and checked (slow,
                             typical and fast models)
===========================  =================================================================

Hold and the ECO
================

The flow repaired hold to 10 ps after the tree and again after global routing, where 50
buffers went in. Extracted, the routed block read much less at the fast corner:

::

   eco before fast: setup 497.9 ps (TNS 0.0), hold 0.2 ps (TNS 0.0)
   u_rmu.rel_erase[0]$_DFFE_PP_/SI                        0.17
   u_csr.u_core.snap_hold_mismatches[31]$_DFFE_PP_/D      0.95
   u_csr.u_core.snap_hold_errors[31]$_DFFE_PP_/D          1.27

Timed with the flow's SDC as it stands, with 18 ps of hold uncertainty at the SRAM clock pins,
the worst endpoints were the SRAM data pins at -5.1 ps (``u_tbu.u_surv2.u_macro/wd_in[23]``),
which the global-route repair had left with at least 10 ps. The estimate ahead of routing is
thus about 10 ps better than the extracted wires at registers and 15 ps at the SRAM pins. This
is the same gap that earlier runs showed (flow notes, ECO after routing).

The ECO repaired with the extracted parasitics, to 12 ps at both corners:

==============================  ==============  ==============
extracted, flow's rules         before the ECO  after the ECO
==============================  ==============  ==============
setup, SS                       +182.6 ps       +183.3 ps
hold, SS                        +16.5 ps        +29.1 ps
hold, FF                        +0.2 ps         +10.5 ps
cells added                                     312 BUFx2
nets routed again                               624
markers                         0               0
==============================  ==============  ==============

::

   eco repair: 312 cells added, 0 resized (312 BUFx2_ASAP7_75t_L)
   eco reroute: 651 nets with changed or moved pins
   eco route (touched): 624 nets to route
   eco route (touched): 0 markers, 0 antenna violations, 0 antenna rounds
   eco route (touched) done in 1267 s

The router's passes ended with 360, 136, 131 and 0 markers. No pin lost its access point, so the
router did not restart, and the full reroute was not needed. Sign-off read hold at FF as +10.4
ps, 0.1 ps under the flow's own extraction, at ``u_csr.u_core.snap_hold_bits[4]`` from the
monitor's counter.

Two earlier tries of the ECO on this build did not count. The first still timed the SRAM pins
with the flow's 18 ps and was stopped. The second stopped at once in both of its routing modes,
because ``detailed_route`` no longer takes routing layers as arguments (DRT-0509).

Not checked
===========

- The fakeram has one typical Liberty view, so every slack that touches an SRAM, and the power
  and drop, are estimates.
- DRC ran on 47 of the die's 231 windows, as sign-off draws them.
- The mutants that survive are those of the function sign-off at 6f5a605: the delay line's
  capture stuck at 1, the AHB settle counter, a term of the path-compare unit's early start and
  the register exchange's row-write reset value.
- The block was not timed flat inside a top, so the 4 to 6 ps that a top's flat timing can take
  from hold is covered only by the margin.
