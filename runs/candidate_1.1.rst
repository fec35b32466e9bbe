=====================================================
Release 1.1 candidate of sova_dec (run candidate_1.1)
=====================================================

The 1.1 candidate recovers power at the function and outline of release 1.0. It is not signed
off: sign-off fails ``electrical`` on seven pins, and hold at FF is 0.3 ps short of the 10 ps
that the block keeps for a top's flat timing. The RTL is that
of release 1.0 with the size check of design review F3 (frozen at f242fcf, proven equivalent at
NPAIR = 2). The flow adds clock gates at synthesis, leaf clusters of up to 30 sinks in the clock
tree and, in the final stage, an SLVT flavour for one clock leaf buffer (run ``power_1.1``).

A clean clone of c32d122, with its build folder linked to an empty folder, ran::

   make own-checks FLOW_VARIANT=main NUM_CORES=8

It ran every stage from synthesis to GDS, the ECO, and the own checks, and stopped on the
project's clock report: the farthest clock pin of leaf ``clkbuf_leaf_4_pcu_clk_regs`` had a
61.0 ps edge at TT, against the limit of 60 ps (the next worst leaf was at 44.4 ps). 685ee8e adds
``flow/final_clock_slew.tcl``, which gives that leaf's BUFx12 the SLVT flavour in the final
stage. It has the same footprint and pins, so no wire changes. The clone was brought to 685ee8e
and ran ``make own-checks FLOW_VARIANT=main NUM_CORES=14``. Only the final stage ran again, since
the input digests of every other stage were unchanged, and every own check passed, with the edge
at 59.2 ps. The views of this build were committed (1759e2a), and the clone, brought to 1759e2a,
ran::

   make signoff FLOW_VARIANT=main NUM_CORES=14 SIGNOFF_ARGS=--record

``--release`` was not run, since the verdict failed. The views were taken back to release 1.0's
(7bac966), and the ``signoff.csv`` of this run was not committed.

=========================  ===========  ==========================================
stage                      time         note
=========================  ===========  ==========================================
synthesis                  3 min        211 clock gates (197 inserted)
floorplan and placement    13 min       43,138 cells placed
clock tree                 5 min        2,835 hold buffers at 10 ps
global route               7 min        no overflow
detailed route and fill    41 min       0 markers after 8 passes (15,056 after the first)
ECO, repair                2 min        626 BUFx2
ECO, touched nets          52 min       stopped at its third start (see below)
ECO, every net             41 min       0 markers after 7 passes
final and GDS              7 min        run twice, the second with the leaf swap
own checks and views       15 min       at 14 threads
=========================  ===========  ==========================================

The ECO
=======

==============================  ==============  ==============
extracted, flow's rules         before the ECO  after the ECO
==============================  ==============  ==============
setup, SS                       +133.0 ps       +135.2 ps
hold, SS                        +18.9 ps        +34.3 ps
hold, FF                        -5.9 ps         +10.3 ps
cells added                                     626 BUFx2
==============================  ==============  ==============

The ECO first routes only the nets whose pins changed (1,238 here) and keeps every other wire.
Twice the router stopped on a scan input with no access point (DRT-1231 at
``u_acs_a.pair_hold[34]`` and ``u_acs_b.links[3].u_link.delay_line[165]``), and the stage
unrouted that net and started again, as it does up to five times. The first pass of each start
ended with more markers than the one before (1,683, 2,946 and 4,204), so the touched route was
stopped in its third start, 52 minutes in. The stage then did what it does when the touched
route fails: it destroyed every signal wire and routed the whole block on the guides of global
routing, which ended with 0 markers after 7 passes. A rebuild from the same commit takes the
touched route to its end first. If it fails as here, the database is the same; if it ends
clean, the wires of the touched nets differ from those of this build.

Hold at FF after the ECO is +10.3 ps in the flow's extraction, against +11.5 ps in release 1.0,
and +9.7 ps at sign-off. The clock skew at sign-off is 150 ps against 85 ps in release 1.0, and
the ECO met its 14 ps target before routing and lost about 3.7 ps once its buffers were routed.

Verdict
=======

::

   SIGNOFF FAIL sova_dec (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/FF: 7 pins over; worst _49606_/A1 0.3232 ns (at most 0.32), _49762_/A1 0.3232 ns (at most 0.32)
   fail slew/shift/FF: 7 pins over; worst _49606_/A1 0.3232 ns (at most 0.32), _49762_/A1 0.3232 ns (at most 0.32)

The seven pins are loads of ``net3060``, which a BUFx6f of placement repair (``place3061``)
drives to 67 pins of the competitor banks' write-data multiplexers. Its edge meets the slow
corner's limit and misses the fast corner's 320 ps by up to 3.2 ps after extraction. The flow
repairs slew at placement and global route with estimated wires, and the ECO repairs hold
only. An SLVT flavour of the buffer, the fix of the clock leaf, reads 323.8 ps in the flow's
extraction, so it is not enough. The fix is a slew repair (``repair_design``) in the ECO, with
hold to its 14 ps, and a route of the changed nets. It was not run.

Results
=======

===========================  =================================  ===========================
check                        candidate 1.1                      release 1.0
===========================  =================================  ===========================
power, workload at TT        43.15 mW                           49.58 mW
  clock network              3.67 mW                            7.00 mW
  registers                  5.52 mW                            8.36 mW
  combinational              4.61 mW                            4.87 mW
  SRAMs (3 mW each with      29.35 mW                           29.35 mW
  their own)
setup, SS                    +145.1 ps                          +189.9 ps
hold, SS / TT / FF           +33.6 / +17.9 / +9.7 ps            +29.7 / +18.8 / +11.2 ps
clock slew, TT               58.6 ps (limit 60)                 33.5 ps
port registers from mean     60.7 ps (limit 62.5)               48.5 ps
clock skew                   150 ps                             85 ps
static IR drop               2.00 % (14.0 mV)                   2.05 %
electrical                   FAIL, 7 pins at FF                 pass
drc, routing, lvs            pass (15,276 stock markers)        pass (14,346)
equiv, rtl, gatesim          pass, 24 of 24 netlist runs        pass
bench, coverage              16 of 16, 94.2 % and 93.2 %        16 of 16, 94.2 % and 93.2 %
mutants                      28 of 30, 18 of 20                 28 of 30, 18 of 20
placed cells, SLVT           44,912, 3.86 %                     50,702, 5.00 %
===========================  =================================  ===========================

The power target of 45.8 mW (15 % less in the 25.6 mW that the design controls) is met with
2.6 mW to spare: the design's own part fell from 25.6 to 19.2 mW (25 %). The energy of the
workload run fell from 3,106 to 2,703 nJ.

