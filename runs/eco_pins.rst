========================================
Hold buffers at endpoint pins (eco_pins)
========================================

The repair session of flow/eco.tcl at 25fe71d, run as a second round on the routed database of
release 1.2 (the result of its own round 2 and that round's extraction), then the touched route
and the extraction, by hand with the stage's scripts at 8 and 6 threads beside the release
build. It tried the pin buffers before the release build's rounds reached them.

Release 1.2 ended its ECO at +5.8 ps at FF in the flow's extraction, at ``u_tbu.write_valid/D``.
Its second round's ``repair_timing`` had buffered another load of the driver net, estimated that
net from placement and taken the endpoint for +17.4 ps (see ``release_1.2.rst``). The new rounds
put BUFx2 cells in front of the endpoint's own pin and count them from the extracted slack plus
the delay from the first buffer's input to the pin.

Floor check
===========

``flow/eco.sh`` with no round on the same database extracts it and goes straight to the hold
floor::

   eco: hold 5.82 ps at the fast corner is under the floor of 10 ps
   eco: the last extraction (.../dev0/before.spef) misses the hold floor

and ends with code 1, so a build like release 1.2 now fails in its ECO stage.

Pin buffers
===========

::

   eco hold: 4 endpoints under 14 ps as extracted
   eco hold: u_tbu.write_valid$_SDFF_PP0_/D 5.8 ps extracted, 1 buffers add 9.4 ps, setup 727.9 ps
   eco hold: u_tbu.best_slot[1]$_SDFFE_PP0P_/D 10.3 ps extracted, 1 buffers add 9.6 ps, setup 712.6 ps
   eco hold: u_tbu.best_slot[0]$_SDFFE_PP0P_/D 12.5 ps extracted, 1 buffers add 9.5 ps, setup 715.0 ps
   eco hold: u_pcu.u_cmp0.u_macro/wd_in[13] 14.0 ps extracted, 1 buffers add 17.3 ps, setup 381.6 ps
   eco repair: 4 cells added, 0 resized (4 BUFx2_ASAP7_75t_L)
   eco reroute: 35 nets with changed or moved pins

The first touched route stopped on ``u_pcu.ring_diff[1][184]/SE`` (DRT-1231). The second session,
with that net unrouted as well, routed clean in 1,799 s.

=====================================  ==========  ==========  ==============
hold at FF, flow's extraction          before      counted     after routing
=====================================  ==========  ==========  ==============
``u_tbu.write_valid/D``                +5.82 ps    +15.2 ps    +15.71 ps
``u_tbu.best_slot[1]/D``               +10.28 ps   +19.9 ps    +19.95 ps
``u_tbu.best_slot[0]/D``               +12.53 ps   +22.0 ps    +22.12 ps
``u_pcu.u_cmp0.u_macro/wd_in[13]``     +13.98 ps   +31.3 ps    +23.95 ps
``u_pcu.ring_diff[1][23]/SI``          +14.15 ps               +13.63 ps
``u_in.buffer[1][4]/D``                +14.08 ps               +13.87 ps
worst, SS and FF                       +34.1, +5.8             +34.2, +13.6
=====================================  ==========  ==========  ==============

At the registers the count was within 0.5 ps of the routed result. At the SRAM data pin the
routed wire read 7.3 ps less than counted, as buffers in front of the M4 pin rows did in run
``eco_noallow``. Two endpoints on rerouted nets lost 0.2 and 0.5 ps and fell under 14 ps, so the
ECO keeps a third round for them. Setup at SS stayed at +122.0 ps.
