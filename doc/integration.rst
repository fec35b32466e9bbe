==========================
sova_dec integration notes
==========================

``sova_dec`` is the inner decoder of the demodulator, a 64-state soft-output Viterbi decoder
delivered as a hard macro for ASAP7 with M8 and M9 removed. It is built at NPAIR = 2 and runs
its core at 800 MHz and its AHB-Lite slave at 400 MHz. It decodes one bit every 4 ``clk`` cycles
(200 Mb/s) at a constant latency of 257 trellis steps, about 1,030 cycles at the full rate. The
SoC carries two copies. These notes give what the chip needs to place, feed, clock, constrain
and test them.

The figures in these notes come from release 1.3 (run ``release_1.3``), which has the
acknowledge chain of design review F4: a clean-checkout build of the NPAIR = 2 block whose ``make
signoff`` gave SIGNOFF PASS, and a ``--release`` sign-off of the same build. Setup is +129.0 ps
(SS) and hold +13.1 ps (FF). Release 1.2 (commit 35aaa84) had +129.3 ps and +5.4 ps, release 1.1
(commit 0f18c9b) +141.7 ps and +13.6 ps, and release 1.0 (commit ceed6bb) +189.9 ps and
+11.2 ps, with the same outline, pins and grid.

Hand-off views
==============

``make views`` writes the views from the routed database into ``build/views/<variant>/``, and
``make check-views`` checks them. The abstract, the three timing models and the SDC of release
1.3 are also committed in ``views/``.

========================  ===============================================================
file                      content
========================  ===============================================================
``sova_dec.gds``          layout, the flow's final GDS
``sova_dec.lef``          abstract
``sova_dec_slow.lib``     timing model at SS
``sova_dec_typical.lib``  timing model at TT
``sova_dec_fast.lib``     timing model at FF
``sova_dec.v``            netlist without taps, fill and decaps
``sova_dec_pg.v``         netlist with supplies and every cell, for LVS at the top
``sova_dec.spef``         parasitics, extracted with the seven-layer rules
``sova_dec.sdc``          functional constraints, written from the routed database
========================  ===============================================================

The fakeram macros have no layout, so their cells are empty in the GDS. The SRAM layouts must
be merged at the top. Sign-off's DRC of release 1.3 found no marker outside the classes that a
stock block has (14,987 markers in 15 stock rules; 15,270 in release 1.1).

Abstract
========

Outline
-------

The die is 206.874 x 104.490 um, 21,616 um2, with its long side west to
east and its origin at the lower-left corner. The core is 204.714 x 102.330 um and lies 1.08 um
inside the die on every side. The outline is fixed at the RTL freeze.

Pins
----

Every signal pin is 0.24 um deep and 0.024 um wide and sits on the nearest track of its layer,
so a position below can move by up to half a track (24 nm). The south edge has no pins.

==============================  =====  =====  =====  ==============================================
ports                           count  edge   layer  position, die coordinates
==============================  =====  =====  =====  ==============================================
``sym_*``                       12     west   M4     centred, 0.48 um apart, y = 49.6 to 54.9 um
``dec_*``                       9      east   M4     centred between the competitor SRAMs, 0.48 um
                                                     apart, y = 50.3 to 54.2 um
``rst_n``, ``clk``, ``hclk``    3      north  M5     centre of the edge, 1.92 um apart, x = 101.5,
                                                     103.4 and 105.4 um
``ahb_*``                       87     north  M5     0.384 um apart, ending 4 um west of the
                                                     centre, x = 66.4 to 99.4 um
``scan_*``                      18     north  M5     0.384 um apart, starting 4 um east of the
                                                     centre, x = 107.4 to 114.0 um
``VDD``, ``VSS``                2      core   M7     the M7 straps (see Power)
==============================  =====  =====  =====  ==============================================

Layers and blockages
--------------------

The block uses M1 for cell pins and rails and M2 to M7 for signals, clocks and the power grid,
which shares those layers with the signals. No shape lies above M7. The abstract is written with
``write_abstract_lef -bloat_occupied_layers``, so every layer that the block uses is obstructed
over the whole macro. Because M7 is the top layer of the product, the top cannot route over the
macro and must take its nets around it.

The block's rows end 1.08 um inside the die, so the die edge carries no cell of the block. The
pins sit at the die edge, on M4 at the west and east and on M5 at the north, and the top reaches
them from outside the outline on the same layers. A placement halo of 2 um around the west,
east and north edges keeps the top's cells off the tracks that lead to the pins. The south edge
has no pins, and the top's cells may abut it.

Power
=====

Grid and supply pins
--------------------

VDD and VSS are the M7 straps. They run north to south across the core, 0.544 um wide, and each
rail repeats every 10 um. VDD straps are centred at x = 2.08 + 10k um, and each VSS strap lies
5 um east of a VDD strap. Below them the grid has M6 straps (horizontal, 0.288 um, 10 um pitch),
M5 straps (vertical, 0.12 um, 5 um pitch), an M5 grid at 2.5 um over each SRAM, and rails on M1
and M2.

Feed points
-----------

The static drop was analysed with each rail fed on its M7 straps at the points below, which lie
on a 20 x 20 um grid per rail. Every point lies on a strap of its own rail, and each rail is fed
within 10 um of every core edge.

=====  ======  ================================================  ===========================
rail   points  x (um)                                            y (um)
=====  ======  ================================================  ===========================
VDD    66      2.08 + 20i, i = 0 to 10                           1.58 + 20j, j = 0 to 5
VSS    77      7.08 + 20i, i = 0 to 9, and 197.08                1.58, 11.58 + 20j for j = 0
                                                                 to 4, and 102.91
=====  ======  ================================================  ===========================

The list is in ``signoff/sova_dec.power.toml``, written by ``make feeds``, and ``make
check-feeds`` fails on a point that is off its rail's strap. The chip must feed each macro at
these points or more densely. Feed points on a 40 um pitch were estimated at 3 to 9 % of drop on
the first grid (design review, finding R5).

Static drop
-----------

=====  =================  ==========================================================
rail   drop               worst instance
=====  =================  ==========================================================
VDD    2.01 % (14.0 mV)   competitor SRAM C1 (``u_pcu.u_cmp1.u_macro``), north-east
VSS    1.74 % (12.2 mV)   survivor SRAM S1 (``u_tbu.u_surv1.u_macro``), south
=====  =================  ==========================================================

The figures are from release 1.3, as a share of the 0.70 V supply of the typical corner, with
43.07 mW of power at the activity of the testbench's workload run. Each SRAM is taken as 3 mW on top of its Liberty clock energy, so the
power and the drop are estimates (see Corners).

In a hierarchy the limit of 2.5 % per rail is shared between the levels, because their drops add.
The block's sign-off measures the drop from the M7 feed points down, and the chip adds its own
drop from the bumps to those points. The top must keep its drop within what the block leaves,
which at the figures of release 1.3 is 0.49 % on VDD and 0.76 % on VSS. The block has so
far been held to the whole 2.5 %, so any larger share for the top means a tighter limit for the
block and another sign-off.

Clocks and resets
=================

Clocks
------

=========  ====================================  ===================  ==========  =============
clock      drives                                functional           shift       setup / hold
                                                                                  uncertainty
=========  ====================================  ===================  ==========  =============
``clk``    everything but the AHB slave          1.25 ns (800 MHz)    10 ns       38 / 8 ps
``hclk``   the AHB slave and its registers       2.5 ns (400 MHz)     10 ns       75 / 8 ps
=========  ====================================  ===================  ==========  =============

The two clocks are asynchronous. Inside the block only the configuration and the counter
snapshot cross, each by a request and acknowledge handshake with the data held stable. Every port
is timed on one clock, except ``scan_en`` and ``scan_mode``, which reach both.

``hclk`` must run at 0.29 to 1.5 times the frequency of ``clk`` (229 MHz to 1.2 GHz at ``clk``
800 MHz). The guard after the AHB reset needs the ``clk`` period under 1.5 ``hclk`` periods, and a
core reset during a snapshot needs the ``hclk`` period under 3.5 ``clk`` periods (register file
note, Resets). Outside that range a snapshot can mix two captures, or the core can take a mixed
configuration.

Either clock may stop, without glitches, at any time. While ``clk`` is stopped the decoder holds
its state, and a handshake waits with its busy bit set until both clocks run.

``clk`` has one tree from its pin, and the insertion delay of each clock is in the timing models
as clock-tree-path arcs. The ``sym_`` and ``dec_`` registers are clocked within 30 ps of each other
at every corner, and every port register lies within 5 % of the period of its clock's mean
arrival (62.5 ps on ``clk``, 125 ps on ``hclk``). Release 1.3 measured a spread of 7.6, 8.3
and 8.0 ps at SS, FF and TT, and a port register up to 18.4 ps from the mean at SS (release 1.1:
8.9, 8.7 and 8.4 ps, and 56.5 ps).

The insertion delay from each clock pin to the clock pins of the block's registers and SRAMs, for
a rising edge, as the timing models give it (``min_clock_tree_path`` and ``max_clock_tree_path``
arcs), is:

=========  ==============  ==============  ==============
clock      SS              TT              FF
=========  ==============  ==============  ==============
``clk``    320 to 465 ps   241 to 347 ps   196 to 281 ps
``hclk``   93 to 118 ps    71 to 90 ps     59 to 73 ps
=========  ==============  ==============  ==============

A top that balances its clocks to the block should aim at the arrival at the block's port
registers, 422.1 to 429.6 ps on ``clk`` and 130.9 to 137.2 ps on ``hclk`` at SS (249.8 to 258.1
and 74.2 to 80.4 ps at FF, 311.9 to 319.9 and 94.7 to 100.9 ps at TT, from the project's clock
report of release 1.3), since the port budgets count from it. The mean over all registers of
``clk`` is 411.8 ps at SS, 304.9 ps at TT and 244.1 ps at FF.

Resets
------

``rst_n`` is the core reset, active low and asynchronous. It goes to a three-flop synchronizer
whose first flop alone is cleared asynchronously, and the internal reset is asserted after the
second ``clk`` edge that follows the fall. A two-flop chain beside it, also cleared at once,
holds the register file's acknowledges to ``hclk`` low until the internal reset has acted, at
power-up too. ``rst_n`` must be held low for at least 5 ``clk`` cycles while ``clk`` runs. Its
paths to both chains must settle within one core period (1,250 ps, clock latency ignored), and
it has no hold check.

``ahb_hresetn`` is the AHB reset. It is synchronous to ``hclk``, timed as an AHB input and used
directly as the synchronous reset of the register file, so it must be low at one or more rising
edges of ``hclk`` (one ``hclk`` cycle at least), meeting the AHB input budget. At power-up,
``ahb_hresetn`` must be applied with ``hclk`` running before ``rst_n`` rises, because without it
the request and holding flops on ``hclk`` can hand the core an arbitrary configuration. After it rises,
the configuration and snapshot handshakes wait 4 ``hclk`` cycles before they start, so that a
request that the reset cut short has been acknowledged by the core before a held value changes.

The first pair after the core reset follows design review finding R12. Number the ``clk`` edges
from 1 at the first edge at which the synchronizer's first flop samples ``rst_n`` high, which is
the first or the second edge after the rise. The decoder accepts pairs from edge 4 on and ignores
pairs at edges 1 to 3. A source that cannot tell which edge was edge 1 must send its first pair no
earlier than the fifth ``clk`` edge after ``rst_n`` rises. The first accepted pair is pair 0.

No port accepts a transfer while the logic behind it is in reset. Each reset can be asserted
alone:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after release
   * - ``rst_n``
     - The decoder is cleared. Pairs in flight and bits not yet presented are lost, and no pair
       is accepted. ``dec_valid`` is low from the third ``clk`` edge after the fall, or at
       power-up after ``clk`` starts. The AHB slave keeps answering, and a configuration
       transfer or snapshot that is started waits for the core. One whose acknowledge has
       reached the AHB side at the fall ends with what the core took before its reset.
     - Pairs are accepted from edge 4. The applied configuration is back at its defaults and the
       core counters are cleared. A pending configuration transfer completes and is applied at the
       next frame mark, and a pending snapshot returns the cleared counters. A transfer that ended
       at the fall is undone and a snapshot that ended then returns the counters from before the
       reset, so software writes the configuration again.
   * - ``ahb_hresetn``
     - The registers return to their defaults, no transfer is taken and a transfer in its data
       phase is abandoned. ``ahb_hreadyout`` stays high and ``ahb_hresp`` OKAY. The core keeps
       decoding.
     - A transfer is taken in the first cycle after the rise. The defaults are sent to the core as
       a configuration transfer, without CFG_BUSY, and are applied at the next frame mark. The
       snapshot registers read 0 until the next snapshot.

The holding registers of both handshakes have no reset, so a reset of one side during a
crossing gives the other side the old or the new value, never a mix.

Port timing budgets
===================

The budgets below are the share of the period that the chip may use outside the block. They count
from the mean clock arrival at the block's own registers of that clock. Every input is taken as
driven by a BUFx2_ASAP7_75t_L and every output as loaded by 10 fF, with cell and net delays
derated by 5 % early and late.

=========================================  ======  ======  =====================  =====
ports                                      clock   dir     external, max / min    edge
=========================================  ======  ======  =====================  =====
``sym_*``                                  clk     in      500 / 0 ps             west
``dec_*``                                  clk     out     560 / 0 ps             east
``ahb_*`` inputs                           hclk    in      1,250 / 0 ps           north
``ahb_*`` outputs                          hclk    out     1,250 / 0 ps           north
``scan_in[0..6]``, ``scan_out[0..6]``      clk     in/out  1,250 / 0 ps           north
``scan_in[7]``, ``scan_out[7]``            hclk    in/out  1,250 / 0 ps           north
``scan_en``, ``scan_mode``                 both    in      1,250 / 0 ps           north
``rst_n``                                  clk     in      see Resets             north
=========================================  ======  ======  =====================  =====

Every ``sym_`` input goes straight into a flop, and every output leaves a flop. The AHB address
phase is decoded directly into the ``ahb_hrdata`` flops, which leaves that path 1.175 ns inside
the block. In the functional mode ``scan_en`` and ``scan_mode`` are held at 0 and the scan inputs
have no setup check, since they are timed in shift.

Symbol input
============

The symbol input has no back-pressure. A pair is accepted at a ``clk`` edge where ``sym_valid``
is high, once the decoder has opened after the core reset. Gaps of any length are allowed.

The source contract follows design review finding R14. In any n consecutive ``clk`` cycles the
source sends at most n/4 + 2 pairs, which is the decoder's rate of one pair every 4 cycles with a
burst allowance of 2 pairs. A depuncturer that sends each pair when the last of its transmitted
bits has arrived, with the channel bits at the full average rate, stays within 1.5 pairs of that
rate at every code rate from 1/2 to 7/8.

Pairs wait in an input buffer of 10. A source within the contract leaves at most 6 waiting, and
the buffer takes up to 4 pairs beyond the contract before it drops one. A dropped pair is not
decoded and costs a trellis step, so every later bit of the stream is wrong. The OVERRUNS
register counts the dropped pairs:

=======  ==========  ====  ==============================================================
offset   register    type  use
=======  ==========  ====  ==============================================================
0x004    CTRL        RW    bit 1 SNAP (write 1) takes a snapshot, bit 2 CLEAR (write 1)
                           clears the core counters, bit 0 CHECK
0x010    STATUS      RO    bit 1 SNAP_BUSY, set until the snapshot is in
0x01C    OVERRUNS    RO    dropped pairs, from the last snapshot
=======  ==========  ====  ==============================================================

The counter is 32 bits, saturates at 0xFFFFFFFF and clears at the core reset. Every write to CTRL
also writes CHECK and starts a configuration transfer, so a write of SNAP must carry the wanted
CHECK bit.

Scan
====

The block has full scan with mux-D flops and eight chains. Chains 0 to 6 run on ``clk`` from
``scan_in[0..6]`` to ``scan_out[0..6]``, and chain 7 on ``hclk`` from ``scan_in[7]`` to
``scan_out[7]``. No chain crosses a domain or ends on a synchronizer's first stage, and the
``clk`` chains are within 2 flops of each other in length. The synthesized netlist at the RTL
freeze had 7,518 flops to scan. In the placed block chains 0 to 6 hold 1,042 or 1,043
flops each and chain 7 holds 217. The flow writes the order of every chain of the layout to
``4_scan_chains.rpt``.

========================  ===========  =============  ==========================================
mode                      ``scan_en``  ``scan_mode``  behaviour
========================  ===========  =============  ==========================================
functional                0            0              ``scan_out`` reads 0
shift, 100 MHz            1            1              both clocks at 10 ns, clock gates open,
                                                      SRAM enables held low
capture                   0            1              as functional, with ``rst_n`` as the
                                                      internal reset
========================  ===========  =============  ==========================================

Only the flops of the ``rst_n`` synchronizer and the two handshake acknowledges that it clears
are unscanned, and ``scan_mode`` bypasses the synchronizer, so a tester drives the internal reset
and the acknowledge clear from ``rst_n`` directly. The scan flops have QN only, so every
link inverts and a chain of odd length returns its input inverted. Shift timing is in
``constraints/shift.sdc``, because the timing models cover the functional mode only. The shift
simulation of release 1.3 passed on all eight chains, as it did in releases 1.0 to 1.2.

Corners
=======

=========================  =======  =================  ============================  ===========
model                      corner   PVT                standard cells                SRAM
=========================  =======  =================  ============================  ===========
``sova_dec_slow.lib``      slow     SS, 0.63 V, 100 C  LVT and SLVT, slow Liberty    single view
``sova_dec_typical.lib``   typical  TT, 0.70 V, 25 C   LVT and SLVT, TT Liberty      single view
``sova_dec_fast.lib``      fast     FF, 0.77 V, 0 C    LVT and SLVT, fast Liberty    single view
=========================  =======  =================  ============================  ===========

Each model is written in a session of its own, from the extracted SPEF with propagated clocks,
and uses the same Liberty as the flow's repair. The models carry no port delays, loads or OCV
derates, so the top applies its own derate to the ``sova_dec`` cell. VDD and VSS are ``pg_pin``
groups with a ``voltage_map``. ``rst_n`` has a setup arc only, and ``scan_en``, ``scan_mode`` and
``scan_out`` have no arcs. ``ahb_hreadyout`` and ``ahb_hresp`` are tied, and ``ahb_htrans[0]``,
``ahb_hwdata[7]`` and ``ahb_hwdata[31:15]`` drive nothing.

The fakeram Liberty has one typical view, which both corners read, and the block's constraints
derate its delays by 10 % each way instead. These figures rest on it and are estimates:

- the slack of paths that start or end at an SRAM,
- the power of 43.07 mW, in which each SRAM is taken as 3 mW plus its clock energy,
- the static drop of 2.01 % on VDD and 1.74 % on VSS, which follows from that power.

The port arcs of both models start or end at flops, so no SRAM arc enters them.

Technology set-up
=================

The seven-layer technology is a deliverable. ``make platform`` runs
``scripts/platform/build_platform.py``, which copies the installed ASAP7 platform of
OpenROAD-flow-scripts to ``build/platform/asap7_7m`` and edits four of its files:

- The technology LEF loses the layers M8, M9 and Pad, the cuts V7, V8 and V9, the vias VIA78,
  VIA89 and VIA9Pad, the via rules M8_M7, M9_M8 and Pad_M9, and any other via or via rule that
  names a removed layer. V9 and Pad go as well, because left alone V9 would join M7 straight to
  Pad, a cut that the kit does not have.
- ``openRoad/make_tracks.tcl`` loses the M8, M9 and Pad tracks.
- ``setRC.tcl`` loses the V7 and V8 values.
- ``rcx_patterns.rules`` drops every pattern that names a layer above M7, and its layer count
  goes from 10 to 7.

Every other file is copied as installed, among them the cell and SRAM libraries, the KLayout
technology and the DRC deck. ``config.mk`` and ``fastroute.tcl`` name no layer above M7 and are
left as they are, and the script checks that the top routing layer is M7. Nothing is widened or
added, so the kit's DRC deck still applies. The script stops with an error when a section that it
expects is missing. The flow and sign-off both read the copy.

The final GDS is checked by ``make check-upper-metal``. It runs ``scripts/checks/upper_metal.py``,
which reads the GDS with KLayout's Python module and counts every shape and text on M8 (80), M9
(90), V7 (75), V8 (85), V9 (95) and the pad layer (96), in any datatype and in every cell of the
file. The layer numbers come from the platform's KLayout technology and DRC deck. Any shape fails
the check. Its self-test adds a 1 x 1 um box on M9 in a cell below the top and must fail, and so
must a missing file. Release 1.3 has 0 shapes above M7, as releases 1.0 to 1.2 had.
