=========================================
Release 1.0 of sova_dec (run release_1.0)
=========================================

Release 1.0 is commit ceed6bb: RTL 6f5a605 (NPAIR = 2, frozen) with the flow of ceed6bb, whose
ECO repairs hold to 14 ps. A clean clone of ceed6bb, with its build folder linked to an empty
folder, ran::

   make signoff FLOW_VARIANT=main NUM_CORES=8 SIGNOFF_ARGS=--record
   signoff run signoff/sova_dec.toml -D variant=main -j 8 --release

The first command ran every stage from synthesis to GDS, the ECO, the own checks, the views and
the whole sign-off, and wrote ``signoff.csv``. The second judged the same build with the
release bars, with that ``signoff.csv`` to compare against. Nothing else ran in that build folder.

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
synthesis                  4.3 min      49,738 cells
floorplan and placement    20.8 min
clock tree                 7.4 min      1,149 hold buffers at 10 ps
global route               10.1 min     50 hold buffers at 10 ps, no overflow
detailed route and fill    34.1 min     0 markers after 7 passes (15,621 after the first)
ECO                        17.5 min     609 hold buffers, 1,216 nets routed again
final and GDS              6.5 min
own checks and views       8.7 min
sign-off                   24.1 min     ``-j 8``
release sign-off           18.0 min     ``-j 8``, ``--release``
=========================  ===========  ==========================================

Synthesis to GDS took 1 h 41 min, and the whole ``make signoff`` 2 h 14 min. For most of that
time other work ran beside it on the other 7 cores: a CI run with ``NUM_CORES=7`` for the first
22 minutes, then the build of run ``eco_noallow`` until the ECO ended.

Verdicts
========

``make signoff`` (``--record``)::

   SIGNOFF PASS sova_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 20 figures to ``signoff.csv`` and compared nothing.

``--release``::

   SIGNOFF PASS sova_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed its 22 items: every figure lies within 2 % of ``signoff.csv``.

Views committed and checked
===========================

The abstract, the three timing models and the SDC of this build were then committed in
``views/`` (343c08c), and ea405a6 added ``[[rebuilt]]`` rows to the sign-off configuration, so
that sign-off compares them with the views that a build writes. The same checkout, brought to
ea405a6 (no flow stage ran again: their input digests were unchanged), ran::

   make signoff FLOW_VARIANT=main NUM_CORES=14
   signoff run signoff/sova_dec.toml -D variant=main -j 14 --release

Both gave ``SIGNOFF PASS sova_dec: 30 passed; not applicable: frozen, antenna, levels, faults``,
with ``rebuilt`` passing 5 of 5 items and ``record`` 22 of 22. They took 19.2 and 13.5 minutes.

Results
=======

The figures are those of the ``--record`` run.

===========================  =================================================================
check                        result
===========================  =================================================================
slack, setup                 +189.9 ps (SS), +458.2 ps (TT), +503.2 ps (FF)
slack, hold                  +29.7 ps (SS), +18.8 ps (TT), +11.2 ps (FF)
clocks                       slew 33.5 ps at TT (limit 60), port registers 48.5 ps from the mean
                             at SS (limit 62.5)
own clock report             ``sym_``/``dec_`` spread 26.7 / 21.0 / 22.9 ps at SS / FF / TT
                             (specification 30)
ir                           VDD 2.05 % (14.4 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.80 %
                             (12.6 mV at ``u_tbu.u_surv1.u_macro``), of 0.70 V
power                        49.6 mW at TT, workload activity (29.4 mW of it in the SRAMs)
drc                          0 judged, 14,346 markers in 14 stock rules, 47 of 231 windows
routing, lvs                 0 opens, 0 shorts, 0 rule violations
equiv, rtl, gatesim          pass, 24 of 24 netlist runs
bench, coverage              16 of 16 runs, 94.2 % of lines and 93.2 % of branches
mutants                      28 of 30 and 18 of 20 (control)
goals                        7 of 7
own checks                   0 shapes above M7, SLVT 5.00 % of 50,702 cells, utilization
                             47.3 %, 8 of 8 chains shift, views built and checked (slow,
                             typical and fast models)
===========================  =================================================================

The ECO
=======

==============================  ==============  ==============
extracted, flow's rules         before the ECO  after the ECO
==============================  ==============  ==============
setup, SS                       +182.6 ps       +183.2 ps
hold, SS                        +16.5 ps        +29.3 ps
hold, FF                        +0.2 ps         +11.5 ps
cells added                                     609 BUFx2
nets routed again                               1,216
markers                         0               0
==============================  ==============  ==============

::

   eco repair: 609 cells added, 0 resized (609 BUFx2_ASAP7_75t_L)
   eco reroute: 1243 nets with changed or moved pins
   eco route (touched): 1216 nets to route
   eco route (touched): 0 markers, 0 antenna violations, 0 antenna rounds
   eco route (touched) done in 755 s

The router's passes ended with 505, 169, 163 and 0 markers, with no restart and no full
reroute. Everything up to the ECO repeated run ``signoff_a2e5ac8`` exactly (the same 15,621
markers after the first routing pass, the same slack before the ECO), so the difference lies in
the ECO's hold target alone: 14 ps against 12 took 609 buffers against 312, and hold at FF ended
at +11.5 ps against +10.5 in the flow's extraction and +11.2 against +10.4 at sign-off. The
worst hold endpoint at sign-off is again a counter snapshot register of the AHB slave.

Not checked
===========

- The fakeram has one typical Liberty view, so every slack that touches an SRAM, and the power
  and drop, are estimates.
- DRC ran on 47 of the die's 231 windows, as sign-off draws them.
- Four mutants survive: the delay line's capture stuck at 1, the AHB settle counter, a term of
  the path-compare unit's early start and the register exchange's row-write reset value.
- The block was not timed flat inside a top, so the 4 to 6 ps that a top's flat timing can take
  from hold is covered only by the margin.
