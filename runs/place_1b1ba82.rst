========================================
First placement of the full RTL, 1b1ba82
========================================

The RTL at 1b1ba82 (NPAIR = 4) was exported with ``git archive`` and taken through
``make place FLOW_VARIANT=r1b1ba82`` in 17 minutes 50 seconds on 6 threads. It is the first
netlist that reached placement, so it sets the outline.

The same run in the shared ``main`` folder gave the same figures, but another run of that
variant wrote its databases and logs at the same time, so it was repeated in a variant of its
own. Every figure below is from the repeat.

Synthesis and outline
=====================

``2_core_size.rpt``:

::

   standard cells (um2)         7020.4
   flops to scan                8125
   scan replacement (um2)       592.3
   macros (um2)                 2869.2
   target utilization           0.46
   core (um)                    213.840 x 106.920
   utilization at floorplan     0.4584
   CORE_AREA                    1.080 1.080 214.920 108.000
   DIE_AREA                     0.000 0.000 216.000 109.080

Synthesis gave 56,314 cells. The flops match the plan's 8,000, but the cells are a third more
than its 42,000, so the core is 213.8 x 106.9 um against the plan's 191 x 95 um.

Timing after detailed placement
===============================

Ideal clocks, placement parasitics, slow corner for setup and fast corner for hold:

::

   max_delay/setup group clk
   u_pcu.banks[1].u_queue.data[0][34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1183.53  954.65  228.88 (MET)
   max_delay/setup group hclk
   u_csr.ahb_hrdata[11]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 2388.27 1686.74  701.52 (MET)
   min_delay/hold group clk
   u_tbu.u_surv1.u_macro/wd_in[24] (fakeram7_128x64)   58.00   48.23   -9.77 (VIOLATED)

The worst ``clk`` path starts at ``acs_b_fresh`` and ends on the path-compare queue of bank 1,
through 15 cells. Its largest steps are the flop itself (133 ps, fanout 16) and the queue's
write enable, which two placement buffers spread to 93 loads (173 ps). The ACS recursion is not
among the worst paths at this stage.

Hold misses (90 endpoints, worst -9.8 ps) are at the SRAM data inputs, whose Liberty asks for
50 ps of hold. They are left to the repair after the clock tree.

Checks
======

=========================  =====================================================
check                      result
=========================  =====================================================
``check-floorplan``        56 passed, 0 failed (utilization 0.458, 2.000 aspect)
``check-floorplan-test``   the turned survivor bank was caught
``check-feeds``            VDD 72 and VSS 77 landings, all on their straps
``check-grid``             0 markers in 82 windows (via-width notes only)
``early``                  lock, placement, exceptions, constrained, sdc pass
scan                       7 chains of 1,129 or 1,130 flops on ``clk``, 217 on
                           ``hclk``, 4 synchronizers kept in order
SLVT                       1,989 of 56,985 instances (3.5 %)
=========================  =====================================================

Sign-off's crossings and structure checks, run on this placed netlist, passed once the constant
AHB responses and the unwritten ``ahb_hwdata`` bits were listed under ``[[allow]]``.

Not checked here: the clock tree, routing, extraction, static drop and the final DRC.
