===================================================
First clock tree and routing attempt, variant s2
===================================================

The RTL of 2da47bb (its checks were being edited, and synthesis leaves them out) was taken
through ``make place FLOW_VARIANT=s2 NUM_CORES=8``, and then through the ORFS stages ``cts``,
``route`` and ``finish`` with the clock-tree hooks of 6e8fcd8. Synthesis gave 55,434 cells.

Clock tree
==========

The tree builder found the ungated ``clk`` registers (378), the 14 clock gates and a tree behind
each gate. The largest are ``pcu_clk`` (3,769 sinks, 321 leaf buffers), ``acs_a_clk`` and
``acs_b_clk`` (1,963 sinks each), and ``hclk`` has 234 sinks. The clock report on ``4_cts.odb``
at the slow corner, with placement parasitics:

::

   CLOCK clk (port clk, period 1250.0 ps, propagated)
     register clock pins            7920
     insertion delay                min 343.8  mean 373.0  max 405.4 ps
     skew over all registers        61.6 ps
     port registers                 21, arrivals 355.0 to 405.3 ps, skew 50.3 ps
     clock slew at sinks (max)      33.5 ps at acs_b_fresh$_DFF_P_/CLK
     SRAM clock pins                8, arrivals min 358.0  mean 370.1  max 390.9 ps

Repair after the tree found no setup violation and 6,569 endpoints under the hold margin, with
the worst at -75.9 ps:

::

   repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 6569 endpoints with hold violations.
       final |       1 |    6963 |            0 |    +4.8% |  20.002 |   0.000 | ...
   [INFO RSZ-0032] Inserted 6963 hold buffers.
   worst slack max 159.56
   worst slack min 15.61

Nearly every endpoint was a scan input. The chains were ordered at placement by location alone,
so most links join flops on different leaves of the tree. ``flow/scan_reorder.tcl`` now orders
each chain again after the tree, leaf by leaf, and the shift simulation passes on the reordered
database. A first measurement of its effect on this tree counted only scan inputs with negative
hold slack (0 before, 61 after removing 5,496 link buffers), not those under the margin. The
margin turned out to be the main cause, see ``cts_hold.rst``.

Global route
============

No overflow, with 13 % of the resources used (M2 29.7 %, M3 26.4 %, M4 9.5 %). Repair with the
global-route parasitics found no setup violation and added 70 hold buffers. The design area was
11,101 um2 (49 %), against 10,338 um2 after placement.

Detailed route
==============

Detailed routing stopped after ten minutes:

::

   [WARNING DRT-0418] Term u_dly.u_delay0.u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net u_dly.u_delay0.rdata\[3\] in worker of
   routeBox ( 135660 0 ) ( 139650 3990 ).

All 978 macro signal pins were reported off the routing grid. A fakeram pin's centre is 12 nm
above a multiple of 48 nm from the macro's lower edge, and the macros stand on rows that begin
22.5 M4 pitches from the die's origin, so every pin lay half a pitch between two of the
platform's M4 tracks. ``flow/pins.tcl`` now moves the M4 tracks up by 24 nm, which puts all 978
pins on a track, and ``flow/macros.tcl`` stops the floorplan on an off-track pin.

Not run
=======

Fill, GDS and sign-off were not reached in this variant. A second variant (s3) started from the
same placement with the reorder, and stopped in the clock-tree hook on a scan input whose port
has no buffer. That case was fixed in the same commit as the tracks, and the next run started
from the floorplan.
