====
Runs
====

One row for each run of the flow on the full RTL. Timing is at the slow corner (setup) and the
fast corner (hold), with ideal clocks before the tree, 5 % derates and the clock uncertainties.
Overflow is the placer's routing estimate, and DRC is the early grid check (``make check-grid``).
Area is the placed cell and macro area with the utilization of the core.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 8 12 10 10 14

   * - run
     - RTL
     - stage reached
     - WNS clk (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC markers
     - area (um2)
   * - synth_pcu
     - working tree
     - synthesis failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - restarted_synth
     - working tree
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 9,896 (43 %)
   * - place_1b1ba82
     - 1b1ba82
     - placement
     - +228.9
     - 0
     - -9.8 (90 endpoints)
     - 0.10 % of tiles
     - 0
     - 10,405 (46 %)
   * - place_f9cd392
     - f9cd392
     - placement
     - +209.9
     - 0
     - -10.1 (89 endpoints)
     - 0.09 % of tiles
     - 0
     - 10,351 (45 %)
   * - route_s2
     - 2da47bb
     - detailed route failed
     - +159.6 (tree)
     - 0
     - +15.6 (6,963 buffers)
     - 0
     - 
     - 11,101 (49 %)
   * - signoff_main
     - 6f87198
     - GDS, whole sign-off
     - -248 (scan inputs)
     - 
     - +3.8 (sign-off)
     - 0
     - 2 (router)
     - 11,005 (48 %)
   * - signoff_m3
     - 6f87198
     - GDS, sign-off in parts
     - +106.4 (sign-off)
     - 0
     - -2.0 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 10,636 (47 %)
   * - signoff_m4
     - 9fd4878
     - GDS, sign-off in parts
     - +127.4 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 (router)
     - 10,676 (47 %)
   * - signoff_cc531b1
     - 9fd4878
     - GDS, whole sign-off
     - +173.3 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 10,603 (46 %)
   * - place_6f5a605
     - 6f5a605
     - global route
     - +231.7 (placed), +131.8 (global route)
     - 0
     - 
     - 0 (global route)
     - 
     - 9,531 (45 %)
   * - signoff_n2s
     - 6f5a605
     - GDS, whole sign-off
     - +189.3 (sign-off)
     - 0
     - +0.04 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 9,859 (47 %)
   * - signoff_a2e5ac8
     - 6f5a605
     - GDS with ECO, whole sign-off
     - +190.0 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 9,882 (47 %)
   * - eco_noallow
     - 6f5a605
     - ECO, without the SRAM hold allowance
     - +147.3 (extracted)
     - 0
     - +3.1 (extracted)
     - 0
     - 0 (router)
     - 
   * - release_1.0
     - 6f5a605
     - GDS with ECO, whole sign-off and ``--release``
     - +189.9 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 9,810 (47 %)
   * - release_1.1
     - f242fcf
     - GDS with two ECO rounds, whole sign-off and ``--release``
     - +141.7 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 6,406 of standard cells (sign-off)
   * - candidate_1.2
     - f1d29b1
     - GDS with two ECO rounds, whole sign-off; ``clocks`` failed
     - +127.2 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 6,403 of standard cells (sign-off)
   * - release_1.2
     - f1d29b1
     - GDS with two ECO rounds, whole sign-off and ``--release``
     - +129.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 6,401 of standard cells (sign-off)
   * - eco_pins
     - f1d29b1
     - ECO round on the routed database of ``release_1.2``
     - +122.0 (flow)
     - 0
     - +13.6 (flow)
     - 0
     - 0 (router)
     - 
   * - release_1.3
     - f1d29b1
     - GDS with three ECO rounds, whole sign-off and ``--release``
     - +129.0 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 0
     - 0 (router), 0 (deck)
     - 6,402 of standard cells (sign-off)

- ``synth_pcu``: slang stopped on ``queue_empty`` used before its declaration in
  ``sova_pcu.sv``. The RTL was fixed in 1b1ba82.
- ``restarted_synth``: see ``restarted_synth.rst``.
- ``place_1b1ba82``: the first placed netlist, which set the outline, built in the variant
  ``r1b1ba82``. See ``place_1b1ba82.rst``.

- ``place_f9cd392``: the RTL at f9cd392 on the outline held from 1b1ba82 (utilization 45.6 % at
  the floorplan). The worst ``clk`` path is again the path-compare queue's write enable, from
  ``acs_b_fresh`` to ``u_pcu.banks[1].u_queue.data[3][12]``, 973.5 ps through 15 cells.
  ``check-floorplan`` (56 passed), ``check-feeds``, the floorplan check's test, ``check-grid`` and
  ``early`` pass.

- ``route_s2``: the first clock tree and routing attempt. Timing is after the tree with
  propagated clocks and placement parasitics, and the area after global routing. Detailed
  routing stopped on macro pins that lay off the M4 tracks. See ``route_s2.rst``.

- ``signoff_main``: the first run to GDS and the first whole sign-off, in variant ``main``.
  Timing and DRC are sign-off's, with extracted parasitics. See ``signoff_main.rst`` and, for
  the hold repair of its tree stage, ``cts_hold.rst``.

- ``signoff_m3`` and ``signoff_m4``: the flow with the fixes of ``signoff_main``, in variants
  ``m3`` and ``m4``. Sign-off ran in parts. See ``signoff_m4.rst``.

- ``signoff_cc531b1``: ``make signoff`` from a clean checkout of cc531b1 with an empty build
  folder, to GDS and through the whole sign-off. The design passes every check. The verdict
  failed on pending rows that nothing failed under any more, and is open on throughput. The
  figures are in ``signoff.csv``. See ``signoff_cc531b1.rst``.

The early grid DRC was also run on that floorplan with pdngen's own via arrays between M6 and M7,
which broke V6 spacing 7,956 times. See ``grid_cut_pitch.rst``.

- ``place_6f5a605``: the NPAIR = 2 netlist on its own outline, placed at target densities of
  0.62 and 0.48, and taken on at 0.48 through the clock tree and global routing. See
  ``place_6f5a605.rst``.

- ``signoff_n2s``: the NPAIR = 2 build of ``place_6f5a605`` taken to GDS and through the whole
  sign-off. Every design check passes, and hold at FF has 0.04 ps to spare. See
  ``signoff_n2s.rst``.

- ``signoff_a2e5ac8``: ``make signoff`` from a clean checkout with an empty build folder, with the
  ECO stage after routing. The ECO repaired hold at FF from +0.2 to +10.5 ps with 312 buffers and
  routed the 624 touched nets clean. Sign-off passes (SIGNOFF PASS), and ``signoff.csv`` is
  recorded from it. See ``signoff_a2e5ac8.rst`` and the layout picture ``final_a2e5ac8.png``.

- ``eco_noallow``: the flow of 8e5c49e without the 18 ps hold allowance at the SRAM clock pins,
  taken through the ECO. The ECO ended at +3.1 ps at FF at a survivor SRAM's data pin, short of
  the 10 ps margin, so the allowance stays. See ``eco_noallow.rst``.

- ``release_1.0``: release 1.0, commit ceed6bb. ``make signoff`` from a clean checkout with an
  empty build folder gave SIGNOFF PASS (28 passed) and recorded ``signoff.csv``, and ``signoff run
  --release`` on that build gave SIGNOFF PASS (29 passed, with ``record``). The ECO's 14 ps
  target put 609 buffers in and left +11.2 ps at FF. See ``release_1.0.rst`` and the layout
  picture ``final_ceed6bb.png``.

- ``power_1.0``: the power of release 1.0 by group, unit, clock gate, register group and SRAM,
  from sign-off's power and activity files of that build. No flow stage ran. See
  ``power_1.0.rst``.

- ``cg``, ``cgb``, ``cgc`` and ``cgd``: the flow with clock gates at synthesis (``cg``), taken
  through placement and the clock tree, and three trees on the ``cg`` placement: BUFx4 leaves
  (``cgb``), leaf clusters of up to 30 sinks within 60 um (``cgc``) and ``-balance_levels``
  (``cgd``). Each tree was judged with the power estimate at the workload. See ``power_1.1.rst``.

- ``candidate_1.1``: the flow of 685ee8e (clock gates, tree clusters, one SLVT clock leaf) from a
  clean checkout with an empty build folder, to GDS and through the whole sign-off. Power is
  43.2 mW against 49.6 mW in release 1.0. Sign-off failed ``electrical`` on seven pins of one
  net at the fast corner, and hold at FF is +9.7 ps, so it is not released. See
  ``candidate_1.1.rst`` and the layout picture ``final_685ee8e.png``.

- ``eco_rounds``: the ECO stage of 03dc288 on the routed database of ``candidate_1.1``. The slew
  repair took the failing write-data net, and the touched route ended clean in its third new
  session. Hold at FF ended at +7.8 ps on a path that the repair had taken for +26 ps, from a
  placement estimate of an unchanged net, which led to the ECO's second round. See
  ``eco_rounds.rst``.

- ``release_1.1``: release 1.1, commit 0f18c9b, built by a clean clone of cf8271c with an empty
  build folder. The ECO's slew repair took the write-data net that failed ``electrical`` in
  ``candidate_1.1``, and its second round left hold at FF at +13.6 ps in sign-off. ``make
  signoff`` and ``--release`` gave SIGNOFF PASS at 43.16 mW against 49.58 mW in release 1.0.
  See ``release_1.1.rst`` and the layout picture ``final_0f18c9b.png``.

- ``candidate_1.2``: the RTL frozen at f1d29b1 (the acknowledge chain of design review F4), built
  by a clean clone with an empty build folder to GDS through both ECO rounds. Sign-off failed
  ``clocks`` only: the ``clk`` port registers lie up to 68.6 ps from the mean arrival at SS
  against 62.5 ps, so the block is not released. Round 1 of the ECO took five route sessions.
  See ``candidate_1.2.rst`` and the layout picture ``final_f1d29b1.png``.

- ``release_1.2``: release 1.2, the RTL frozen at f1d29b1 with the flow of 5dada72, built by a
  clean clone with an empty build folder. The tree stage lifted the leaf buffers of the port
  registers two levels, and the port registers lie 18.5 ps from the mean at SS in sign-off
  (68.6 ps in ``candidate_1.2``). ``make signoff --record`` gave SIGNOFF PASS; hold at FF is
  +5.4 ps at ``u_tbu.write_valid``, which the ECO's estimate of a buffered net hides. See
  ``release_1.2.rst`` and the layout picture ``final_5dada72.png``.

- ``power_1.2``: the power breakdown by group and unit of release 1.2, from the files of its
  ``--release`` sign-off. See ``power_1.2.rst``.

- ``eco_pins``: a later ECO round of 25fe71d on the routed database of release 1.2. The four
  endpoints under 14 ps got a BUFx2 in front of their pins, counted from the extracted slack,
  and ``u_tbu.write_valid`` went from +5.8 to +15.7 ps after routing. The hold floor check
  failed on release 1.2's database at +5.82 ps. See ``eco_pins.rst``.

- ``release_1.3``: release 1.3, the RTL frozen at f1d29b1 with the flow of 25fe71d, from release
  1.2's routed database through the whole ECO. Its second and third rounds put 18 and 3 BUFx2 in
  front of endpoint pins, and hold at FF is +13.1 ps in sign-off (+5.4 ps in release 1.2).
  ``make signoff --record`` and ``--release`` gave SIGNOFF PASS. See ``release_1.3.rst`` and the
  layout picture ``final_25fe71d.png``.
