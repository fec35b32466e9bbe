===================================
Hold on scan links after the tree
===================================

The tree stage of variant ``main`` (RTL 6f87198, chains ordered again after the tree) still
repaired 5,801 endpoints with 5,939 hold buffers, against 6,569 and 6,963 in ``s2`` without the
reorder:

::

   [INFO FLW-0065] 0 buffers of the old scan links removed
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 5801 endpoints with hold violations.
       final |       1 |    5939 |            0 |    +4.1% |  20.002 |   0.000 | u_rmu.flag_ring[5][2]$_DFFE_PP_/SI
   worst slack max 78.84
   worst slack min 15.52

To find why, the tree was built again on the same placement in a separate session (same
buffer list and clock wires, FF corner only, placement parasitics), and the hold slack of every
scan input was counted before repair, with and without the reorder:

==================  ========  ========  =========  =========  ========
scan inputs         < 0 ps    0-10 ps   10-20 ps   20-30 ps   >= 30 ps
==================  ========  ========  =========  =========  ========
placement order     179       398       5,019      2,072      466
reordered           64        119       4,678      2,720      553
==================  ========  ========  =========  =========  ========

The reorder removes most of the links with little or negative slack, which are the ones that
cross leaves. The bulk between 10 and 20 ps stays, and the paths show why. A link within one leaf
has its clock reconvergence pessimism removed in full, and its slack is what the cells leave:

::

    31.0  214.6 v _99606_/QN (SDFHx1_ASAP7_75t_L)
     0.1  214.7 v _99607_/SI (SDFHx1_ASAP7_75t_L)
     ...
     8.0  218.7   clock uncertainty
   -26.9  191.8   clock reconvergence pessimism
     5.0  196.8   library hold time
    17.9   slack (MET)

With ``HOLD_SLACK_MARGIN`` at 20 ps, every such link got a buffer. The margin is now 10 ps, which
leaves links within a leaf alone and still repairs the 183 inputs below 10 ps and the SRAM data
pins. Variant ``m2`` is the first run with it.
