================
sova_dec flow
================

The block is built with OpenROAD-flow-scripts (ORFS) on a seven-metal copy of ASAP7. ORFS runs
the stages, and our own hooks place the macros and pins, build the power grid and insert scan.
Every stage is a make target at the repository root and leaves its database under
``build/flow/results/asap7/sova_dec/main/``.

==============  ===========================================  ===============================
target          what it runs                                 database
==============  ===========================================  ===============================
``platform``    ``scripts/platform/build_platform.py``       ``build/platform/asap7_7m/``
``synth``       Yosys at the slow corner                     ``1_synth.odb``
``floorplan``   core size, pins, scan flops, macros, grid    ``2_floorplan.odb``
``place``       timing-driven placement, chain stitching     ``3_place.odb``
``early``       ``signoff run --early`` on the placed block  ``build/signoff/sova_dec.early``
``checks``      floorplan and scan targets, feeds, grid DRC  reports under ``build/flow/``
==============  ===========================================  ===============================

``cts``, ``route`` and ``final`` run the ORFS stages of the same names, ``eco`` repairs the
routed block with extracted parasitics, and ``final`` ends with the GDS. A stage is run again when the content of its inputs changes (a digest under
``build/flow/stamps/``), so a fresh checkout reuses a kept build folder. The flow uses 6 threads
(``NUM_CORES``), and ``FLOW_VARIANT`` selects the build folder. Two runs must never share a
variant, since ORFS writes every stage's database and log under fixed names there. A run that is
recorded synthesizes a committed RTL, exported with ``git archive`` under
``build/flow/rtl_snapshot/`` and passed as ``VERILOG_FILES``.

Technology set-up
=================

``make platform`` copies ``$FLOW_HOME/platforms/asap7`` to ``build/platform/asap7_7m`` and removes
the layers above M7:

- the technology LEF loses M8, M9, V7 and V8, the vias and via rules that use them (VIA78,
  VIA89, M8_M7, M9_M8), and also V9, Pad, VIA9Pad and Pad_M9. V9 and Pad lie above M9, and left
  alone V9 would become a cut from M7 to Pad that the kit does not have.
- ``make_tracks.tcl`` loses the M8, M9 and Pad tracks, and ``setRC.tcl`` the V7 and V8 values.
- ``rcx_patterns.rules`` goes from ten to seven layers: every pattern that names a layer above
  M7 is dropped and ``LayerCount`` becomes 7.
- ``config.mk`` and ``fastroute.tcl`` name no layer above M7 and stay as they are. The script
  checks that ``MAX_ROUTING_LAYER`` is M7.

Nothing is widened or added, so the kit's KLayout DRC deck still applies. The script stops with
an error when a section it expects is missing. ``flow/config.mk`` points ``PLATFORM_DIR`` at the
copy, and the sign-off configuration reads its technology LEF as ``platform.lef``.

Synthesis
=========

Synthesis maps at the slow corner (``CORNER = WC``), and every later stage loads both corners
(``CORNERS = slow fast``) with the fakeram Liberty in each list, because it has one view only.

- ``ASAP7_USE_VT = LVT SLVT``. LVT comes first, so flops and clock buffers are LVT, and repair may
  use SLVT. The specification allows SLVT on at most 28 % of the instances, which
  ``check-floorplan`` counts after placement.
- ``ADDER_MAP_FILE`` is empty and ``SYNTH_ARGS = -noabc``. The stock adder map builds carry chains
  from FAx1 and HAxp5 cells, which are slow at the SS corner, and the add-compare-select step is
  the block's critical loop. With these settings the first placement has 229 ps of setup slack
  on ``clk``. Other settings were not tried.
- ``DONT_USE_CELLS`` is set on make's command line, since the platform overwrites it in its own
  ``config.mk``. It adds DFFHQx4 to the platform's list because DFFHQx4 has no scan twin.
- The front end is slang (``SYNTH_HDL_FRONTEND = slang``), and the design is flattened.
- ``flow/synth.tcl`` runs the stock script with Yosys's ``clockgate`` ahead of flop mapping.
  Every set of at least 4 flops that share a clock and a load enable goes behind an
  ICGx2_ASAP7_75t_L (``SOVA_CG_MIN_FLOPS``), in place of the hold multiplexer in front of each
  flop. Yosys leaves the gate's SE pin open, and the script ties it to ``scan_en``, as in
  ``sova_clock_gate``, so that every chain shifts. At c32d122 this gives 197 gates for 3,900
  flops, beside the 14 gates of the RTL. No port register is gated, since each has a reset or no
  enable.

The clock gates come from the power report of release 1.0 (run ``power_1.0``). There, 3,530
flops in groups that load in fewer than 5 % of the cycles took a clock edge in every cycle, 3.3
mW with their clock pins, and their leaf buffers about 1.9 mW more. The gates removed about
3,900 multiplexers, so the block has 43,138 cells at placement against 50,631 in release 1.0.

Core size
=========

The core is sized in the floorplan's first hook (``flow/core_size.tcl``) from the synthesized
netlist. Cells and macros fill 46 % of the core, with the scan flops counted at their final size:

.. math::

   A_{core} = (A_{cells} + A_{scan} + A_{macros}) / 0.46

A\ :sub:`scan` is the area that scan replacement adds (SDFHx1 is 0.3645 um2 against 0.2916 um2 for
DFFHQNx1). The core is a 2:1 rectangle with the long side west to east, so its height is
sqrt(A\ :sub:`core` / 2), rounded up to the 0.27 um row, and its width twice that, rounded up to
the 0.054 um site. The die adds 1.08 um on every side (the flow's 1 um core margin rounded up to
four rows), which holds the pins. The hook writes its figures to ``2_core_size.rpt``.

The outline was first derived at NPAIR = 4 (RTL 1b1ba82: 56,314 cells, core 213.840 x 106.920
um). The block is built at NPAIR = 2, which leaves that core at about 42 %, so the outline was
derived again from the NPAIR = 2 netlist at the RTL freeze:

=====================================  ==============
item                                   value
=====================================  ==============
cells after synthesis                  49,746
flops to scan                          7,518
cell area                              6,166.7 um2
added by scan replacement              548.1 um2
macros (6 x 128x64, 2 x 256x32)        2,869.2 um2
sum                                    9,584.0 um2
core at 46 %                           20,834.8 um2
core, rounded to rows and sites        204.714 x 102.330 um
utilization of that core               45.8 %
die                                    206.874 x 104.490 um (21,616.3 um2)
=====================================  ==============

The path-compare unit does not shrink with NPAIR, so it holds a larger share of the block than
at NPAIR = 4.

The outline was set from this netlist and is held in ``SOVA_CORE_SIZE`` (``flow/config.mk``,
width and height in um), so that the bump landings stay valid while the RTL changes. The hook
still derives the 46 % core from each netlist and reports it beside the one in use.
``check-floorplan`` fails on any other core than 204.714 x 102.330 um and on a utilization above
47 %. The clock gates that synthesis inserts since release 1.1 replace about 3,900 hold
multiplexers, so the utilization at the floorplan fell to 42.1 % with the same outline. A new
outline needs ``make feeds`` to place the landings again. The outline is fixed at RTL freeze.

Floorplan
=========

Macros
------

``flow/macros.tcl`` finds the macros by master and instance name and places them as the
specification's floorplan shows. All fakeram pins are on the macro's west edge (M4), so the
orientation sets where its logic sits.

=====================  =====================  ===========  ==========================================
role                   found by               orientation  place
=====================  =====================  ===========  ==========================================
survivor S0, S1        fakeram7_128x64,       MY           south, west of the trace-back channel,
                       name ``*surv*``                     stacked
survivor S2, S3        as above               R0           south, east of the channel, stacked
delay D0, D1           fakeram7_256x32        MY           south, from 0.60 of the core width or
                                                           6 um past S2, 6 um apart
competitor C0          fakeram7_128x64,       R0           south-east corner
                       the other two
competitor C1          as above               MX           north-east corner
=====================  =====================  ===========  ==========================================

- The trace-back channel is 14 um wide and centred at 0.445 of the core width. All four
  survivor pin edges face it, with the 2 um halos leaving 10 um of rows for the trace-back logic.
- The delay macros face east into array B, each with 6 um in front of its pins.
- C1 is mirrored about x, so that the address pins of both competitor banks sit towards the
  ``dec_`` pins between them.
- Every macro signal pin must lie on an M4 track. A macro whose pins miss the tracks is moved
  down onto them (up at the south edge). At the NPAIR = 2 outline this moves C1 by 18 nm below
  the north edge.
- Every other macro that touches the core edge is flush with it. The macros are placed FIRM, so the
  flow's macro placer leaves them.

Pins
----

``flow/pins.tcl`` places every port by name pattern, on the nearest track, and stops on a port
that no pattern covers. ORFS's own pin placer then finds nothing to move.

============================  =====  =====  ==============================================
ports                         edge   layer  place
============================  =====  =====  ==============================================
``sym_*``                     west   M4     centred, 0.48 um apart
``dec_*``                     east   M4     centred between C0 and C1, 0.48 um apart
``rst_n``, ``clk``, ``hclk``  north  M5     centre of the edge, 1.92 um apart
``ahb_*``                     north  M5     ending 4 um west of the centre, 0.384 um apart
``scan_*``                    north  M5     starting 4 um east of the centre, 0.384 um apart
============================  =====  =====  ==============================================

Power grid
==========

``flow/pdn.tcl`` builds one core grid and a grid over each SRAM. No shape goes above M7.

=====  ==========  ========  ========  =======================================
layer  direction   width um  pitch um  note
=====  ==========  ========  ========  =======================================
M1     rails       0.018     0.54      follows the rows
M2     rails       0.018     0.54      over M1
M5     vertical    0.12      5.0       VDD and VSS 0.072 um apart
M6     horizontal  0.288     10.0      VDD and VSS 0.096 um apart
M7     vertical    0.544     10.0      VDD first, VSS 5 um east of it
M5     vertical    0.12      2.5       over each SRAM, to its M4 supply bars
=====  ==========  ========  ========  =======================================

- M5 straps are 0.12 um, since the kit's deck rejects M5 widths that are even multiples of
  24 nm, such as 0.096 um. pdngen refuses 0.096 um on M5 too (PDN-0114), by the technology
  LEF's width table.
- pdngen's default via arrays between M6 and M7 put the cuts 34 nm apart against the deck's
  45 nm (V6.S.1-2-3). The M6 to M7 connection therefore has ``-cut_pitch {0.34 0.08}``.
- The fakeram supply pins are M4 bars across the macro every 0.768 um. The SRAM grid's M5
  straps cross all of them and join the core grid's M6.
- The M7 straps are the block's supply pins for the hand-off.

Feed model
----------

The package lands each rail on M7 on a 20 x 20 um grid. The VDD landings start on the first VDD
strap and 0.5 um inside the south edge, and the VSS landings sit 5 um east of them (the VDD-to-VSS
strap spacing) and 10 um north. Where a rail's last row or column lies more than 10 um inside a
core edge, one more row at 0.5 um from that edge, or the outermost strap of that rail, is added.
Every landing is then on a strap of its own rail and each rail is fed within 10 um of every core
edge.

``make feeds`` writes the landings to ``signoff/sova_dec.power.toml``, which the sign-off
configuration includes as ``power.sources``. ``make check-feeds`` holds that file to the
database and fails on a landing that is off its rail's M7 strap, on a rail that is fed further
than 10 um from an edge, and on a file whose landings differ from those that the feed model gives
for that database (a stale file). The file names the floorplan of variant ``main``, the build that
sign-off judges. Its self-test moves one landing between two straps, and then leaves one landing
out, and must see the check fail both times.

Early grid DRC
--------------

``make check-grid`` strips the floorplan to its macros and supply nets, streams it to GDS and runs
the flow's KLayout deck (``drc/asap7.lydrc``) on windows of 10 um. The windows cover the south,
middle and north rows and the west and east columns, which holds every macro edge, every
corner and a full period of each strap layer. The deck runs flat on each window, because on the
whole die it had not finished after 30 minutes.

Any marker fails the check, except those of the via-width rules Vn.Mn+1.AUX.2, which want a cut
exactly as wide as the wire above it. That holds only on minimum-width wires, and every via
array under a supply strap breaks it, in stock blocks too. Those markers are printed as notes.
With pdngen's own via arrays between M6 and M7 the check reports 7,956 V6.S.1-2-3 markers on
the first floorplan, and none with the cut pitch above.

Scan
====

Scan is inserted by our own odb scripts, since OpenROAD's DFT commands fail on ASAP7.

- ``flow/scan_replace.tcl`` runs at the end of the floorplan. Every DFFHQN and DFFLQN becomes the
  SDFH or SDFL of the same drive, rebuilt under its own name with the same nets, and SE joins
  ``scan_en``. The flops with an asynchronous reset stay unscanned (the ``rst_n`` synchronizer's first flop,
  its acknowledge chain and the two acknowledges), and so do the flops that follow them
  directly.
- ``flow/scan_stitch.tcl`` runs after global placement. Each flop's clock is followed back
  through buffers and clock gates to its port. The 7 ``clk`` chains take equal shares of the
  ``clk`` flops in slices from west to east, and the ``hclk`` flops form chain 7. Within a slice
  the order is a nearest-neighbour tour from the chain's ``scan_in`` pin, with falling-edge
  flops first.
- A flop with a register of the other domain in its data cone, whose output reaches exactly one
  register, is a synchronizer's first stage. Its later stages always follow it in the chain, so
  no chain ends on a first stage and a first stage feeds no other flop.
- SDFH has only QN, so every link inverts. The chain order is written to ``3_scan_chains.rpt``
  for the shift simulation.
- The RTL ties ``scan_out`` low. The stitch script replaces each tie with an AND2 of
  ``scan_mode`` and the chain's last flop, so ``scan_out`` stays 0 while ``scan_mode`` is low.

Constraints
===========

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the mode's periods and scan levels
and read ``constraints/common.sdc``, which is arranged by clock and then by interface. Times
are in ps and capacitances in fF. The flow reads ``flow/sova_dec.sdc``, the functional periods
with ``scan_en`` and ``scan_mode`` left free, so that repair sees the shift paths for hold.

=========  ==========  ===========  ================  ==============
clock      func (ps)   shift (ps)   setup unc. (ps)   hold unc. (ps)
=========  ==========  ===========  ================  ==============
``clk``    1250        10000        38                8
``hclk``   2500        10000        75                8
=========  ==========  ===========  ================  ==============

==========================  ======  =====================  ===========
ports                       clock   input (max/min, ps)    output (ps)
==========================  ======  =====================  ===========
``sym_*``                   clk     500 / 0                
``dec_*``                   clk                            560 / 0
``ahb_*``                   hclk    1250 / 0               1250 / 0
``scan_in[0..6]``, out      clk     1250 / 0               1250 / 0
``scan_in[7]``, out         hclk    1250 / 0               1250 / 0
``scan_en``, ``scan_mode``  both    1250 / 0
==========================  ======  =====================  ===========

Every input is driven by BUFx2_ASAP7_75t_L and every output sees 10 fF. Port delays count from
the mean clock arrival at the registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so
the same file serves before and after the clock tree. With ``::clock_tree_built`` set it also
propagates the clocks. Cells and nets are derated by 5 % early and late.

Exceptions
----------

- ``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and at 1 in ``shift``.
- The fakeram cells are derated by 10 % each way, since their Liberty has a single typical view.
- ``rst_n`` has no input delay. Its paths to the reset synchronizer's first flop are bounded by
  ``set_max_delay`` of one core period, with the clock latency ignored, and it has no hold check,
  because its release is resynchronized.
- Paths from ``clk`` to ``hclk`` and back are bounded by ``set_max_delay -ignore_clock_latency``
  of one core period, and have no hold check. Only the handshakes cross, with their data held,
  so the bound keeps the data settled before the synchronized request arrives. There is no clock
  group and no full false path.
- In the flow's SDC only, the scan ports lose their setup checks and keep hold. They switch only
  in shift, where the shift mode times them at 10 ns, and their 1.25 ns budgets cannot be met at
  the functional period.

Placement
=========

Global placement is timing-driven and routability-driven at the 1.25 ns clock from the first
run. The placer's timing repair, the resizer at the end of placement and the detailed placer are
ORFS's own. Hold is not repaired before the clock tree.

The target density is 0.48. Cells fill about 42 % of the rows that the macros and their halos
leave, and at the earlier 0.62 the placer packed the path-compare unit into the east half and
left the west fifth of the core and its north-west and south-west corners empty, which also
crowded the routing over the packed regions. At 0.48 the units spread over the whole core in the
data-flow order of the floorplan, with the input unit and array A in the west:

==========================  ================  ================
NPAIR = 2, after placement  density 0.62      density 0.48
==========================  ================  ================
worst setup slack, SS       +212.7 ps         +231.7 ps
half-perimeter wire         133.3 mm          155.2 mm
==========================  ================  ================

Clock tree
==========

Each SRAM is clocked through its own clock gate, so the tree builder sees the gates as sinks
of the ``clk`` tree and builds one more tree behind each gate. The SRAM clock pins are the
only loads of their gates' outputs and stay on the register tree.

- ``flow/cts_pre.tcl`` sets the clock wires to M5's resistance. The platform's estimate of
  51 ohm/um is for thin layers, while the tree is routed on M4 and M5 at about 19 ohm/um.
- The tree uses BUFx12_ASAP7_75t_L only, and leaf clusters hold up to 30 sinks within 60 um
  (``CTS_ARGS``). The tree builder's own clustering gave leaves of 11 sinks on average in
  release 1.0, and behind the 197 gates of synthesis it built 1,312 buffers. With the larger
  clusters it built 1,059, and the power estimate after the tree fell from 44.73 to 43.25 mW
  (clock network 5.25 to 3.78 mW). The largest sink slew estimated at SS rose from 52.5 to
  60.0 ps, against the limit of 60 ps at TT. A leaf of BUFx4 instead (variant cgb) put the port
  registers 81 ps after the mean arrival, over the 62.5 ps budget, and was dropped.
- Before the tree, each SRAM's clock gate is moved 3 um in front of its macro's clock pin. Left
  where the placer put it, beside its enable logic, one gate drove the pin over 26 fF with a
  78 ps edge and clocked the macro 27 ps after the flops that feed it.
- ``flow/cts_post.tcl`` orders the scan chains again (``flow/scan_reorder.tcl``), then sets
  ``::clock_tree_built``, reads the SDC again so that the port budgets count from the built
  tree's mean arrival, and repairs setup and hold with both corners loaded. The flow's own
  repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``), since it would run before the
  SDC is read again.
- Between the SDC and the repair, ``flow/port_balance.tcl`` balances the ``sym_`` and ``dec_``
  registers at the slow corner. While one of them arrives more than 30 ps after the mean, the
  leaf buffer that drives it takes its input from the net one buffer further up the tree, for
  up to four rounds; only a buffer is passed, never a clock gate. Then it puts a BUFx2 in front
  of the clock pin of each port register that arrives more than 20 ps before the latest of
  them (counted at most 30 ps after the mean), and measures again, for up to eight rounds. The
  tree builder puts every port register on the ungated register tree and delays that tree to
  the latest of the gated trees: in run candidate_1.2, which only added buffers, a chain of 14
  BUFx12 led to it, the port registers lay 44.4 to 54.3 ps after the mean before routing, and
  sign-off read 68.6 ps against 62.5 ps. Moving the registers themselves onto an upper net
  gave them a 140 ps edge (run signoff_m4), so only leaf buffers move.
- ``flow/scan_outputs.tcl`` puts a buffer between each chain's output gate and its
  ``scan_out`` port, since the flow's port buffering ran before the chains existed.
- Hold is repaired to a margin of 10 ps. The runs in ``runs/`` show why: 20 ps put a buffer on
  almost every scan link, and 10 ps left 1.3 ps of hold at the SRAM pins after extraction in run m4.
- The flow SDC gives the SRAM clock pins 18 ps of hold uncertainty against the clock's 8 ps, so
  the SRAM data pins are repaired to 10 ps more ahead of routing. The flow's estimate at those
  pins was 15 to 25 ps better than sign-off's extraction in m3 and m4. Sign-off and the ECO after
  routing read the clock's own uncertainty (see ECO after routing).

The first tree (variant s2) inserted 6,963 hold buffers, nearly all on scan links: a link
between flops on different leaves of the tree sees the skew between the leaves as hold time,
and the placement order of the chains crosses leaves at almost every flop. The reorder keeps
each chain's flops and domain, and orders them leaf by leaf. A flop whose output reaches only
the next flop of the chain travels with it, so that a synchronizer's stages stay together. On
the s2 tree it removed 5,496 of the hold buffers and left 61 scan inputs under the hold margin.
The order is written to ``4_scan_chains.rpt``, and the shift simulation passes on the result.

Routing and finish
==================

Global and detailed routing use M2 to M7 with the platform's layer adjustment of 0.25, and the
flow repairs setup and hold again with the global-route parasitics. The fakeram pins are on
M4 at the macro's west edge. The platform's M4 tracks start 12 nm from the die's origin, which
put every macro pin half a pitch off its track and stopped detailed routing (DRT-0418, then
DRT-0255 at the delay macros). ``flow/pins.tcl`` moves the M4 tracks up by 24 nm, and
``flow/macros.tcl`` stops the floorplan when a macro pin is off its track.

The route stage ends with the filled database (``5_3_fillcell.odb``), which the ECO stage reads.

ECO after routing
-----------------

Hold read about 10 ps worse at the fast corner once the routed wires were extracted than in the
flow's own repair. The flow repairs with estimated parasitics: from placement after the tree,
and from the global routes after global routing. Neither sees the detours, vias and coupling of
the detailed routes, which sign-off extracts. In the clean-checkout run of a2e5ac8 every hold
endpoint had at least 10 ps after the global-route repair, and the extraction of the routed
block read 0.2 ps at ``u_rmu.rel_erase[0]`` (a scan link) and 0.9 to 1.7 ps at the counter
snapshot registers. At the SRAM data pins the gap was 15 ps. Wider uncertainties only move the
gap, so the ECO stage repairs with the extracted parasitics instead.

``make eco`` (``mk/eco.mk``) runs ``flow/eco.sh``, which repairs in up to three rounds
(``ECO_ROUNDS``) of openroad sessions on the routed database:

- ``flow/eco_timing.tcl`` extracts the routed block with the seven-layer rules, reads the SPEF
  into both corners and reports slack.
- ``flow/eco.tcl`` reads that SPEF and first repairs slew and capacitance with a margin of
  10 % under the library limits (``ECO_SLEW_MARGIN``): the placement's repair estimates wires
  from placement, and in run ``candidate_1.1`` a 67-load write-data net read 319.5 ps at SS and
  323.2 ps at FF in sign-off, against the 320 ps limit. It then repairs hold to 14 ps at both
  corners, and setup when it misses 0. The block must keep 10 ps at the fast corner, since a
  top's flat timing reads hold inside a block 4 to 6 ps worse. The other 4 ps cover what the
  repair loses once its changed nets are routed, since it estimates them from placement (a
  12 ps target, in the run of a2e5ac8 below, ended at 10.5 ps), and the gap between this
  extraction and sign-off's. Every cell that was there before is locked while the new and
  resized cells are legalized, and the nets whose pins changed or moved lose their wires and
  are routed again globally.
- ``flow/eco_route.tcl`` routes those nets in detail, with every other wire and guide kept, and
  fails on a marker, an unrouted net or an antenna violation. Where the router stops on a pin
  without an access point (DRT-1231), the session lists that pin's net and ends, and a new
  session starts from the repaired database with the listed nets unrouted as well, up to five
  times. A restart in the same session kept what the failed route had left: its first pass
  read 1,683, 2,946 and 4,204 markers over three starts in run ``candidate_1.1``, against
  1,700 at each start in new sessions (run ``eco_rounds``). If the touched nets cannot be
  routed clean, every signal wire is destroyed and the block is routed again on its guides.
  Fill and decap cells are then placed again.
- ``flow/eco_timing.tcl`` extracts and reports the result.

The second round reads the extraction that ended the first. The repair estimates from placement
every net that it changes, and in run ``eco_rounds`` also one that it left with its pins: the
13 fF net from ``u_acs_a.u_reu.row_data[29]`` to a scan-out gate and to the trace-back unit's
write data was read with 49 ps of driver delay before the repair and 65 ps after it, so the
endpoint ``u_tbu.write_data[29]``, taken for +26 ps, stayed at +8.2 ps and read +7.8 ps after
the first round. A round whose repair changes nothing ends the ECO.

Only the first round repairs hold with ``repair_timing``. An endpoint that is still under 14 ps
in the extraction that a later round reads was judged repaired on a placement estimate of a net
that the ECO changed. In run ``release_1.2`` the second round's repair buffered another load of
the net at ``u_acs_a.u_reu.row_write``, estimated that net at 6.90 fF against 4.02 fF
extracted, and took ``u_tbu.write_valid`` for +17.4 ps. After routing it read +5.9 ps again, as
after the first round. From the second round on, ``flow/eco.tcl`` therefore puts BUFx2 cells in
front of the pin of each such endpoint. Their number is counted from the extracted slack plus
the delay from the first buffer's input to the pin, so the estimate of the driver net does not
enter the count. On the routed database of release 1.2 (run ``eco_pins``) the four endpoints
under 14 ps got one BUFx2 each. After routing, the three registers read within 0.5 ps of the
count (``u_tbu.write_valid`` +5.8 ps, counted +15.2 ps, routed +15.7 ps), and the SRAM data
pin read 7.3 ps less, as buffers in front of the M4 pin rows do (see below). Two endpoints on
rerouted nets fell from +14.2 and +14.1 ps to +13.6 and +13.9 ps, which the next round takes up.
After the last round the stage fails when the extraction reads hold under 10 ps
(``ECO_HOLD_FLOOR``) at either corner. On the routed database of release 1.2 that check fails
at +5.82 ps.

A database that is routed in detail counts as routed for the resizer, the stage's own input as
well as a round's result, and there ``flow/eco.tcl`` reads only the SPEF: with a placement
estimate ahead of ``read_spef``, ``repair_design`` stopped in the second round with EST-0104
(inconsistent parasitics state). The comment in ``flow/eco.tcl`` names only the second round's
input; in run ``release_1.1`` round 1 also ran without the estimate (686 cells against 616 in
run ``eco_rounds``, and +13.8 ps at FF after it against +7.8 ps). In that run round 2 put in 5
BUFx2 and ended at +13.9 ps in the flow's extraction and +13.6 ps in sign-off.

The ECO times with the flow's SDC, except that the SRAM clock pins take their clock's own hold
uncertainty (``flow/eco_constraints.tcl``), as sign-off does. The flow SDC gives those pins
18 ps, so that repair ahead of routing leaves the SRAM pins near the margin and the ECO needs few
buffers in front of the macros, where the M4 pins leave little room. A build without that
allowance (run ``eco_noallow``, the flow of 8e5c49e with the line deleted) reached the ECO with
-9.8 ps at the delay SRAMs' data pins, and the ECO, aiming at 14 ps, ended at +3.1 ps at a
survivor SRAM's ``wd_in``: the routed wires of buffers in front of the M4 pin rows read about
11 ps less than the repair's estimate, against about 2.5 ps at registers. The allowance
therefore stays. A database that meets both margins already is copied through.

==============================  ==============  ==============
run of a2e5ac8, extracted       before the ECO  after the ECO
==============================  ==============  ==============
setup, SS                       +182.6 ps       +183.3 ps
hold, SS                        +16.5 ps        +29.1 ps
hold, FF                        +0.2 ps         +10.5 ps
cells added                                     312 BUFx2
nets routed again                               624
markers                         0               0
==============================  ==============  ==============

The repair took 185 s and the detailed route of the 624 nets 1,267 s at 8 threads, with no
restart. The router's first pass ended with 360 markers and its fourth with none. The worst hold
ends 1.5 ps under the repair's margin, because the repair estimates the nets that it changes
from placement.

The hold target was then raised to 14 ps. Release 1.0 (run ``release_1.0``, ceed6bb) repeated
the build above exactly up to the ECO, which then added 609 BUFx2, routed 1,216 nets again with
0 markers after 4 passes (505 after the first) in 755 s, and ended at +11.5 ps at FF and +183.2
ps setup at SS. Sign-off read +11.2 ps.

In two earlier trials the database that reached the router had been extracted in the session
that wrote it, and the router's first pass reported 573,000 and 1.4 million markers. Here the
extraction runs in a session that writes no database, and the repair reads its SPEF.

``make final`` adds fill and decap cells, writes ``6_final.odb`` and streams the GDS. The
fakeram has no layout, so its cells stay empty in the GDS (``GDS_ALLOW_EMPTY``).

Checks
======

``make checks`` runs the project's own checks, each of which exits non-zero on any miss.

=========================  ================================================================
target                     holds the design to
=========================  ================================================================
``check-floorplan``        the frozen core, utilization at most 0.47, 2:1 outline, macro count,
                           roles, orientation, flush edges and 5 um channels, pin edges and
                           layers, 8 chains (7 on ``clk``, 1 on ``hclk``, one domain each,
                           ending on their own ``scan_out``, within 2 flops of each other),
                           every scan flop on a chain, SLVT at most 28 % of instances,
                           routing layers M2 to M7 and no supply shape above M7
``check-floorplan-test``   the above must fail on a floorplan with one survivor bank turned
``check-feeds``            every landing on an M7 strap of its rail, each rail within 10 um of
                           every edge, the landings equal to the feed model of this floorplan,
                           and both self-tests
``check-grid``             the grid's KLayout DRC, as described above
``early``                  sign-off's early checks of the SDC, exceptions and taps, both modes
=========================  ================================================================

Hand-off views
==============

The block goes to chip integration as a hard macro. ``make views`` writes its views from the
final database (``6_final.odb``) and the flow's GDS into ``build/views/<variant>/``, and
``make check-views`` checks them. ``make views`` never reruns the flow. It compares the database,
the GDS and the platform copy by date only, so ``make final``, which also writes the GDS, must
come first. On the routed block with 4 threads (``VIEWS_THREADS``) it took 6.8 minutes in run
``signoff_a2e5ac8`` (132 s for the physical views and about 90 s for each timing model).

=====================  ========================  ===================================================
view                   file                      made by
=====================  ========================  ===================================================
layout                 ``sova_dec.gds``          copy of the flow's ``6_final.gds``
abstract               ``sova_dec.lef``          ``write_abstract_lef -bloat_occupied_layers``
timing model, slow     ``sova_dec_slow.lib``     ``write_timing_model`` at SS, 0.63 V, 100 C
timing model, typical  ``sova_dec_typical.lib``  ``write_timing_model`` at TT, 0.7 V, 25 C
timing model, fast     ``sova_dec_fast.lib``     ``write_timing_model`` at FF, 0.77 V, 0 C
netlist                ``sova_dec.v``            ``write_verilog``, without taps, fill and decaps
netlist with supplies  ``sova_dec_pg.v``         ``write_verilog -include_pwr_gnd``, every cell
parasitics             ``sova_dec.spef``         ``extract_parasitics`` with the seven-layer
                                                 ``rcx_patterns.rules``
constraints            ``sova_dec.sdc``          ``write_sdc`` after ``constraints/func.sdc``
=====================  ========================  ===================================================

``scripts/views/physical.tcl`` writes the abstract, the netlists, the SPEF and the SDC in one
session. The abstract has every signal pin where the pin script placed it, VDD and VSS on the M7
straps, and each layer that the block uses obstructed over its whole area. The SDC is written
from the database with the clock tree built, so its port delays name their reference registers
and the file stands alone. Shift mode stays in ``constraints/shift.sdc``.

Timing models
-------------

``scripts/views/corner.tcl`` runs once for each of the three sign-off corners, in an openroad
session of its own. With the slow and fast corners both loaded, the fast model takes the slow
corner's clock-to-output, which hides hold misses at the top. Each session reads the corner's
Liberty list from the flow's configuration (``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``, LVT and SLVT
with the fakeram views), so the models use exactly the Liberty that repair used. The flow has no
typical list, so ``mk/views.mk`` makes ``TYPICAL_LIB_FILES`` in the same way from the platform's
``TC_NLDM_LIB_FILES`` and the fakeram views. Each session then reads the SPEF and
``constraints/views.sdc``.

The views SDC is the functional mode (``scan_en`` and ``scan_mode`` held at 0) with
``timing_model`` set, so ``constraints/common.sdc`` leaves out ``set_driving_cell``.
``write_timing_model`` would otherwise count the input driver into every arc, the clock pins'
included. The clocks are propagated, so the clock-to-output and the setup and hold of each port
include the tree, and the clock pins carry its insertion as clock-tree-path arcs.

- ``sym_*`` and ``ahb_*`` inputs have setup and hold to ``clk`` and ``hclk``, and ``dec_*`` and
  ``ahb_hrdata`` have clock-to-output tables over the load.
- ``rst_n`` has a setup arc only, from its ``set_max_delay``.
- ``scan_en`` and ``scan_mode`` have no arcs, since they are held constant, and ``scan_out`` has
  none because it is gated low in this mode. ``ahb_hreadyout`` and ``ahb_hresp`` are tied, and
  ``ahb_htrans[0]``, ``ahb_hwdata[7]`` and ``ahb_hwdata[31:15]`` drive nothing.
- The models carry no port delays, loads or OCV derates, because ``write_timing_model`` sets them
  aside (a late derate of 1.5 left the slow model unchanged). The top applies its own derate to
  the ``sova_dec`` cell.
- ``write_timing_model`` gives VDD and VSS as plain inputs. The script turns them into
  ``pg_pin`` groups with a ``voltage_map``.

Check
-----

``make check-views`` runs ``scripts/views/check_views.py`` on ``VIEWS_DIR``
(``build/views/<variant>``) and fails on any of these:

- a view that is missing or empty, or cut short (a GDS without ENDLIB, a SPEF without its last
  ``*END``, a LEF, netlist or Liberty file without the end of its macro, module or library)
- a Liberty file that OpenSTA cannot read
- a ``sym_*``, ``dec_*`` or ``ahb_*`` port without setup and hold (inputs) or clock-to-output
  (outputs) on its clock in any model, leaving out only the inputs that drive nothing and
  the outputs driven by a tie cell in the netlist
- a ``dec_*`` clock-to-output that does not fall by more than 0.5 ps from the slow model to the
  typical one and from the typical to the fast one, at every load
- LEF signal pins or Liberty pins that differ from the netlist's ports in name or direction, and
  LEF supply pins that differ from the supply ports of the netlist with supplies

To see it fail, damage a copy of the views and point the check at the copy:

.. code-block:: sh

   cp -r build/views/main build/views/damaged
   truncate -s 20000 build/views/damaged/sova_dec_fast.lib
   make check-views VIEWS_DIR=build/views/damaged

Development views
-----------------

A placed database has no wires to extract. ``VIEWS_ODB`` names another database, and
``VIEWS_PARASITICS=placement`` takes the placement estimate (``estimate_parasitics -placement``)
with ideal clocks, for example:

.. code-block:: sh

   make -k views FLOW_VARIANT=rf9cd392 VIEWS_PARASITICS=placement \
        VIEWS_ODB=build/flow/results/asap7/sova_dec/rf9cd392/3_place.odb

Such views test the scripts only and are never handed off. A placed run has no GDS, so ``-k`` is
needed for make to write the other views, and ``check-views`` fails on the missing layout there.

Layout checks
=============

Three scripts hold the layout to targets of the specification that we check outside sign-off, or
want to see before it. Each exits non-zero on a miss, and also when its input is missing or cannot
be read. They read a stage's database or GDS as it stands and never start a flow stage, so
``make final`` comes first. ``make layout-checks`` runs them all with their self-tests.

======================  =============================================================  ===============
target                  holds the design to                                            limit
======================  =============================================================  ===============
``check-upper-metal``   shapes on M8, M9, V7, V8, V9 and the pad layer in the final    0 shapes
                        GDS
``check-vt``            SLVT share of the standard-cell instances in the final         at most 28 %
                        database
``clock-report``        a built clock tree, at every corner                            every clock
``clock-report``        port registers' clock arrival from the mean of the clock's     5 % of the
                        registers, at every corner                                     period
``clock-report``        spread of the ``sym_`` and ``dec_`` registers' clock arrival,  30 ps
                        at every corner
``clock-report``        clock slew at register clock pins, typical corner              60 ps
======================  =============================================================  ===============

The port-register spread fails on the routed block of variant m4 (59.6 ps at the slow corner,
where the port balance of that flow had moved registers up the tree) and passes on the routed
block of run ``signoff_cc531b1`` (17.3 ps).

The inputs are ``UPPER_METAL_GDS``, ``VT_ODB`` and ``CLOCK_ODB``, by default the variant's
``6_final.gds`` and ``6_final.odb``.

Upper metal
-----------

``scripts/checks/upper_metal.py`` reads the GDS with the KLayout Python module. The layer numbers
come from the platform's KLayout technology and DRC deck: M8 80, M9 90, V7 75, V8 85, V9 95 and
the pad layer 96. Every shape and text on those layers counts, in any datatype and in every cell
of the file, whether placed or not.

Threshold mix
-------------

``scripts/checks/vt_mix.tcl`` sorts the instances into macros, taps, fill, decap and standard
cells, and the standard cells by the flavour that ends their name (``_L``, ``_SL``, ``_R``). The
SLVT share is taken of the standard cells alone, so taps, fill, decap and macros count on neither
side. A standard cell without a flavour fails the check.

It also reports utilization, the standard cells without taps, fill and decap plus the macros over
the core area, and the same with taps and decap added. Utilization has no limit here, since
``check-floorplan`` holds it at the floorplan.

Clock report
------------

``scripts/checks/clock_report.tcl`` loads one corner a session, slow (SS), fast (FF) and typical
(TT), with the Liberty of the flavours in the database and the fakeram's single view. It reads the
SPEF beside the database when there is one (``6_final.spef``). Otherwise it estimates parasitics
from placement with the platform's layer RC and the clock wires on M5 (``CLOCK_WIRE_LAYER``), as
the tree stage does. It then sets ``::clock_tree_built`` and reads ``constraints/func.sdc``, so
the clocks are propagated. Each corner writes ``build/checks/<variant>/clock_<corner>.rpt``.

For each clock the report gives the register clock pins, the buffers, inverters and clock gates
of the tree, the insertion delay (minimum, mean and maximum), the skew over all registers and
over the port registers, the port register furthest from the mean, and the largest clock slew at
a register. The tree builder's dummy loads, whose outputs drive nothing, are counted apart from
the buffers. SRAM clock pins are listed apart and are in none of the figures.

- A register's arrival is that of its active edge at the clock pin, midway between early and
  late, from the clock's edge at the port. Port budgets count from the mean of these.
- Port registers take data from a ``sym_*`` or ``ahb_*`` input or drive a ``dec_*`` or ``ahb_*``
  output.
- A tree is built when the clock is propagated, at least one buffer or inverter stands between
  the port and the registers, and the port drives at most one register itself.
- Every port register must lie within 5 % of the clock's period of the mean arrival of all its
  clock's registers, which is 62.5 ps on ``clk`` and 125 ps on ``hclk``.

Self-tests
----------

Each check is seen to fail on an input made for it.

==========================  ====================================================================
target                      must fail on
==========================  ====================================================================
``check-upper-metal-test``  a copy of the final GDS with one 1 x 1 um box on M9, put in a cell
                            below the top where there is one, and a missing file. The input
                            itself must pass first. Before there is a final GDS the platform's
                            LVT cell library serves.
``check-vt-test``           the placed database with LVT cells swapped to their SLVT twins until
                            29 % are SLVT. At 27 % it must pass.
``clock-report-test``       the placed database (``3_place.odb``), which has no tree
==========================  ====================================================================

Scan shift check
================

``make check-scan`` shifts data through every chain of the layout netlist and fails on any chain
that does not deliver it. It reads ``6_final.odb`` of the variant, or the database named by
``SCAN_ODB``, and works in ``build/scan/<variant>/shift/``. A run takes about two minutes on 4
threads (``SCAN_JOBS``), most of it in Verilator's build.

- ``scripts/checks/scan_shift_trace.tcl`` writes the netlist with OpenROAD (``write_verilog``,
  no supply pins) and follows each chain from its ``scan_in`` pin. Through buffers and inverters
  only, every link must reach exactly one SI pin, or the AND2 with ``scan_mode`` and then the
  chain's own ``scan_out``. The chain's length and its inversions come from this trace. A fork,
  a dead end, a loop, another chain's port or a scan flop on no chain fails the check.
- The standard cells are simulated from the kit's TT Liberty, turned into Verilog by Yosys
  (``read_liberty``). Liberty gives the clock gates no function, so the script writes their model,
  a latch that is open while CLK is low as in the kit's own Verilog. The fakeram macros use
  ``rtl/models/``, and cells without signal pins (taps, fillers) become empty modules.
- ``scripts/checks/scan_shift_tb.sv`` runs in Verilator (``--binary --timing``) with ``scan_en``,
  ``scan_mode`` and ``rst_n`` high and both clocks at 10 ns in phase. Every flop, latch and SRAM
  word starts from a random value. Inputs change while the clocks are low, so that flops of either
  edge take them a whole number of cycles later.
- Each chain gets its own pseudo-random sequence, with runs of 64 ones, 64 zeros and 64 toggles,
  for twice the longest chain plus 256 cycles. Chain c passes when ``scan_out[c]`` equals
  ``scan_in[c]`` of exactly L cycles earlier, L being its length, inverted when the chain has an
  odd number of QN outputs and inverters. Then ``scan_mode`` goes low for 64 cycles, in which
  every ``scan_out`` must read 0.
- On a failure the script says which ``scan_in`` the output follows instead and at what delay,
  or that it is stuck.

The check prints one line per chain and ``SCAN PASS`` or ``SCAN FAIL``. It exits non-zero on a
failing chain, a missing database or tool, a failed build and a simulation that does not finish.
The scan flops (SDFH, SDFL) have QN only, so a chain of odd length returns its input
inverted.

========================  ==========================================  =========  ========
database                  chain lengths, chains 0 to 6 and 7          result     run time
========================  ==========================================  =========  ========
``rf9cd392``, placed      1130, 1129, 1130, 1129, 1130, 1129, 1129    SCAN PASS  125 s
                          and 217
``s2``, placed            1131 each and 217                           SCAN PASS  123 s
``s2``, clock tree        1131 each and 217                           SCAN PASS  128 s
========================  ==========================================  =========  ========

The order traced on ``rf9cd392`` is the one in that run's ``3_scan_chains.rpt``.

``make check-scan-test`` runs the same check on a copy of the netlist with four faults, and passes
only when exactly the chains that hold them fail:

- the SI pins of a flop in chain 1 and a flop in chain 2 are swapped,
- the SI pin of a flop in chain 5 is tied to 0,
- the ``scan_mode`` pin of the ``scan_out`` gate of chain 6 is tied to 1.

On the placed ``s2`` database it reports::

   chain 1   1131 flops  inverting      FAIL  677 of 1388 bits differ, first in cycle 1132; scan_out follows scan_in[2] (inverted, after 943 cycles)
   chain 2   1131 flops  inverting      FAIL  674 of 1388 bits differ, first in cycle 1132; scan_out follows scan_in[1] (inverted, after 1319 cycles)
   chain 5   1131 flops  inverting      FAIL  693 of 1388 bits differ, first in cycle 1131; scan_out stuck at 0 in the second half
   chain 6   1131 flops  inverting      FAIL  scan_out reads 1 in 43 of 64 cycles with scan_mode low
   SCAN FAIL (118 s)
   SCAN SELF-TEST PASS: the broken netlist fails on chains 1, 2, 5, 6 only

A trial on the same netlist with the SE pin of array A's clock gate tied to 0 failed chains 0 to
2, the chains that pass through that array. A gate whose own enable stays high throughout the
shift would not show a lost SE pin, however. The simulation has no delays, so hold in shift is
left to sign-off's timing of the ``shift`` mode.

Power estimate before routing
=============================

``make power-estimate`` gives the power of a database before routing at the activity of the
top-level bench's workload, so that a change can be judged at placement or after the clock tree.
It reads ``<stage>.odb`` of the variant (``POWER_STAGE``, default ``4_cts``), or the database
named by ``POWER_ODB``, and works in ``build/power/<variant>/<stage>/``. It is our own estimate.
The power figure of the block is sign-off's.

- ``scripts/power/netlist.tcl`` writes the netlist of the database with OpenROAD, clock tree and
  hold buffers included.
- The cells are simulated with the models of the scan shift check (the kit's TT Liberty through
  Yosys, our clock-gate model and ``rtl/models/``). Verilator builds the top-level bench on that
  netlist under ``scripts/power/workload_trace.sv``, which dumps the activity as SAIF, and runs
  ``+test=workload`` with ``clk`` at 1.25 ns and ``hclk`` as the bench drives it (2.502 ns).
  Every flop, latch and SRAM word starts from a random value. The run must end with ``BENCH
  PASS``, or the estimate fails.
- ``scripts/power/report.tcl`` reads the TT Liberty of the flavours in the netlist and the
  fakeram views, ``constraints/func.sdc`` with propagated clocks from the clock tree stage on,
  and the wires as the placement estimate of the platform's ``setRC.tcl``, or a SPEF
  (``POWER_SPEF``). It reads the SAIF with the scope ``power_workload/bench/dut`` and reports
  power.
- The estimate fails when fewer than 95 % of the pins get their activity from the simulation.
- Each SRAM instance gets the 3.0 mW of the specification's power limit added, taken from the
  limits file.

The result is one line, with the groups of OpenSTA's report (clock network, registers,
combinational logic, macros) as sign-off gives them::

   POWER_ESTIMATE total_mw=49.77 clock_mw=7.17 sequential_mw=8.39 combinational_mw=4.87 macro_mw=29.34

A table by our own groups follows. The clock network is the clock gates and every buffer and
inverter that drives a clock net, hold buffers are the instances named ``hold*``, and the
combinational count includes taps and fillers. ``--activity`` reuses the SAIF of an earlier run,
for a change that keeps the netlist's instance names.

Verilator writes the package ``sova_pkg`` as a second top instance after the bench, which
OpenSTA's SAIF reader rejects, so the script drops every top instance after the first.

On the CTS database with a copy of its activity that lacks the cells whose names begin with an
underscore, 47,014 of 184,358 pins (25.5 %) had activity and the estimate failed, as it must. A
database that does not exist fails too.

Run time
--------

On the release 1.0 CTS database a run took 25 minutes: the Verilator build 7.5 minutes on 3
threads, the workload 15 minutes on one thread and the report under 2 minutes. A run with
``--activity`` takes about a minute. Most of the
simulation is spent in Verilator's SAIF writer, which updates the activity of every change, so
its runtime library is built at -O2 and the design's C++ at -O0.

Calibration
-----------

We ran the estimate on the release 1.0 build and compared it with sign-off's power of that build
(the workload at TT, extracted parasitics):

==================  =========  ==================  ======================  ==========
group, mW           sign-off   final, sign-off's   clock tree, placement   difference
                               SPEF                estimate
==================  =========  ==================  ======================  ==========
total               49.58      49.57               49.77                   +0.4 %
clock network       7.00       7.00                7.17                    +2.4 %
sequential          8.36       8.36                8.39                    +0.4 %
combinational       4.87       4.87                4.87                    0.0 %
macro               29.35      29.34               29.34                   0.0 %
==================  =========  ==================  ======================  ==========

On the final database with sign-off's extraction every standard cell agrees with sign-off's
figure to within 0.3 uW. The SRAMs show no switching power here, against 14 uW for all eight in
sign-off's report. The CTS database has 1,149
hold buffers against 1,808 after the ECO, and its clock nets are estimated from placement, which
reads 0.17 mW more clock power than the routed tree. The CTS estimate is thus 0.19 mW (0.4 %)
above the final figure.
