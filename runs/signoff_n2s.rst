=====================================
First sign-off of the NPAIR = 2 build
=====================================

RTL 6f5a605 (NPAIR = 2, frozen) on its own outline, flow of 21fde11 with the placement at a
target density of 0.48 (variant ``n2s``, 6 to 8 threads by stage). The stages ran one by one
from placement (see ``place_6f5a605.rst``), then ``make signoff FLOW_VARIANT=n2s NUM_CORES=8``
ran the own checks, the views and the sign-off on the routed block. There is no ECO stage in
this flow.

Detailed routing took 2,365 s at 8 threads and reached 0 markers in its sixth pass (10,742
after the first). The flow's own report after fill read setup +182.6 ps at SS.

Verdict
=======

::

   SIGNOFF FAIL sova_dec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passes. ``record`` fails because ``runs/signoff.csv`` still holds the
NPAIR = 4 block of ``signoff_cc531b1``::

   fail die_area_um2: 21616, recorded as 23561 (within 471)
   fail power_mw: 49.533, recorded as 56.273 (within 1.13)
   fail synth_cells: 49738, recorded as 55850 (within 1.12e+03)
   fail timed_endpoints: 30940, recorded as 33412 (within 668)

Results
=======

===========================  =================================================================
check                        result
===========================  =================================================================
slack                        setup +189.3 ps (SS), hold +0.04 ps (FF)
clocks                       slew 33.5 ps at TT (limit 60), port registers 48.2 ps from the mean
                             at SS (limit 62.5)
own clock report             ``sym_``/``dec_`` spread 26.7 / 21.0 / 22.9 ps at SS / FF / TT
                             (specification 30)
ir                           VDD 2.05 % (14.4 mV at ``u_pcu.u_cmp1.u_macro``), VSS 1.79 %
power                        49.5 mW, workload activity
drc                          0 judged, 14,323 markers in the stock rules
lvs, equiv, gatesim          pass, 24 of 24 netlist runs
own checks                   0 shapes above M7, SLVT 5.06 % of 50,093 cells, 8 of 8 chains
===========================  =================================================================

Hold
====

Hold passes at FF by 0.04 ps, although the flow repaired it to a margin of 10 ps at the tree and
again after global routing, with both corners loaded. The worst paths::

   Startpoint: u_pcu.flags_valid$_SDFF_PP0_        Endpoint: u_rmu.rel_erase[0]$_DFFE_PP_/SI    0.0000
   Startpoint: u_mon.cnt_mismatches[31]$_SDFF_PP0_  Endpoint: u_csr.u_core.snap_hold_mismatches[31]  0.0008
   Startpoint: u_mon.cnt_errors[31]$_SDFF_PP0_      Endpoint: u_csr.u_core.snap_hold_errors[31]      0.0011

The first is launched from the path-compare unit's gated branch (``u_pcu.u_cg``, 179.8 ps at
the flop) and captured on the register tree, whose root carries seven BUFx12 delay buffers that
the tree builder added to match the gated branches (218.5 ps at the flop). The two branches are
balanced at SS, but at FF the gated branch arrives 39 ps early, and the repair before routing
saw about 10 ps less of that than the extracted wires give. The fix is the repair after routing
with extracted parasitics, which this flow does not yet have.
