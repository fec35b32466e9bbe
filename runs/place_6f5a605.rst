===================================
Placement of the NPAIR = 2 netlist
===================================

RTL 6f5a605 (NPAIR = 2, the freeze), on the outline derived from it: core 204.714 x 102.330 um,
45.8 % at the floorplan. The same floorplan was placed twice with 6 threads, once at the earlier
target density of 0.62 (variant ``n2``) and once at 0.48 (variant ``n2s``). Nothing else
differed.

.. image:: place_6f5a605_d062.png
   :width: 600
   :alt: placement at a target density of 0.62

.. image:: place_6f5a605_d048.png
   :width: 600
   :alt: placement at a target density of 0.48

At 0.62 the picture is that of ``signoff_cc531b1``: the placer packs the path-compare unit
(brown) into the east half, array A (red) sits a fifth of the width in from the west edge, and
the west strip and the north-west and south-west corners stay empty. Cells fill about 42 % of the
rows that the macros and halos leave, so a target of 0.62 leaves a third of them unused. At 0.48
array A reaches the west edge beside the ``sym_`` pins, the AHB slave (cyan) and the register
exchange (pink) take the north-west, and the path-compare unit spreads over the east half
between the competitor banks.

==============================  ================  ================
after detailed placement        density 0.62      density 0.48
==============================  ================  ================
worst setup slack, SS, ideal    +212.7 ps         +231.7 ps
half-perimeter wire (GPL)       133.3 mm          155.2 mm
design area, utilization        9,515 um2, 45 %   9,531 um2, 45 %
==============================  ================  ================

The spread placement costs 16 % more wire and gains 19 ps of setup slack, because the packed
regions had forced the placer's timing repair to buffer through them. The flow keeps 0.48
(``flow/place.mk``). The 0.48 placement was taken on through the clock tree and global routing:

::

   [INFO RSZ-0032] Inserted 1149 hold buffers.                      (clock tree, margin 10 ps)
   [INFO GRT-0018] Total wirelength: 322045 um
   Total          2833178        408111           14.40%             0 /  0 /  0
   global route report_worst_slack   worst slack max 131.81
   [INFO RSZ-0032] Inserted 50 hold buffers.                        (global route)

Global routing had no overflow, with M2 at 34 % and M3 at 28 % of their resources and M4 to M7
under 10 %.
