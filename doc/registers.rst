==================================
Register file and clock crossings
==================================

``sova_csr`` is the AHB-Lite slave of the decoder. It runs on ``hclk``, holds the registers, and
is the only place where data crosses between ``hclk`` and ``clk``. The configuration goes to the
core and the counters come back, each by a four-phase request and acknowledge handshake with the
data held stable. The clk side of both handshakes is ``sova_csr_core``, instance ``u_core``. The
register map and the cycle behaviour at the ports are in the sova_dec interface specification
(sections AHB-Lite slave, Registers and Where requests meet), and this note covers how they are
built.

Bus side
========

The slave has no wait states, so the read data of a transfer must be loaded at the edge that
ends its address phase. We decode ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``,
``ahb_hwrite`` and ``ahb_haddr[11:2]`` straight into the ``ahb_hrdata`` flops. A full 10-bit
compare selects each register, so every address outside the map reads 0. The path has
2.5 - 1.25 - 0.075 = 1.175 ns. A Yosys and OpenSTA probe of the block alone at SS (LVT, no wire
load, no repair) gave 0.55 ns from ``ahb_haddr`` to the flops and 0.60 ns of slack, so we left
the decode flat.

A write only registers its address phase (one select flop for each of CTRL, RATE and PUNCT, and
the lanes of bytes 0 and 1, the only ones with fields). At the end of the data phase the
selected register takes the written bytes of ``ahb_hwdata``. The same merged value feeds the
read forwarding. When a read's address phase meets the data phase of a write to the same
register, the last mux before ``ahb_hrdata`` picks the merged value instead of the register.
``ahb_hwdata`` arrives 1.25 ns into the cycle, so only that mux and the byte-lane mux lie on its
path (0.10 ns in the probe).

``ahb_hreadyout`` is a flop with its input tied high and ``ahb_hresp`` is tied low. Synthesis
reduces the flop to a tie cell, so the structure check sees two constant outputs.

Every hclk flop with a reset uses ``ahb_hresetn`` directly as a synchronous reset, because it is
synchronous to ``hclk``. The slave therefore takes a transfer in the first cycle after the reset.

==================  ======  ===========================================================
register            flops   reset
==================  ======  ===========================================================
CTRL.CHECK          1       1
RATE.PERIOD         3       1, stored as written (a 0 is sent to the core as 1)
PUNCT.X, PUNCT.Y    14      0x7F each
snapshot registers  130     0 (BITS, ERRORS, OVERRUNS, MISMATCHES, SYNCED, CFG_APPLIED)
``ahb_hrdata``      32      0
==================  ======  ===========================================================

Configuration transfer
======================

A write to CTRL, RATE or PUNCT sets ``cfg_pending`` and CFG_BUSY at the end of its data phase.
The CLEAR bit of a CTRL write is kept in ``cfg_pending_clear`` until a transfer carries it.
The transfer then runs as follows:

1. With ``cfg_pending`` set, ``cfg_req`` low and the acknowledge seen low, one hclk edge loads
   the holding registers ``cfg_hold_*`` (CHECK, PERIOD, X, Y, CLEAR) from the registers and raises
   ``cfg_req``. ``cfg_pending`` is cleared at the same edge.
2. ``u_cfg_req_sync`` (two flops on ``clk``) brings the request across. On the first clk cycle
   that shows it, with ``cfg_taken`` still low, ``u_core`` copies the held values into
   ``cfg_check``, ``cfg_period``, ``cfg_x``, ``cfg_y`` and ``cfg_clear``, and raises ``cfg_taken``,
   ``cfg_ack`` and ``cfg_new``.
   ``cnt_clear`` is ``cfg_new`` and the captured CLEAR bit.
3. ``u_cfg_ack_sync`` (two flops on ``hclk``) brings the acknowledge back. ``cfg_req`` falls, and
   CFG_BUSY clears unless another write is pending.
4. The core drops ``cfg_taken`` and ``cfg_ack`` once it sees the request low. When the
   acknowledge is seen low on ``hclk`` the next transfer may start.

A write during a transfer updates its register at once and sets ``cfg_pending`` again, so a
second transfer follows and the core ends with the last values written. The holding registers
change only in step 1, while no request is out.

Counter snapshot
================

SNAP sets ``snap_pending`` unless a snapshot is already busy (SNAP_BUSY is ``snap_pending`` or
``snap_req``). The handshake is the same with the roles turned round:

1. ``snap_req`` rises on ``hclk``.
2. After ``u_snap_req_sync``, ``u_core`` copies the four counters, ``synced`` and ``cfg_applied``
   into ``snap_hold_*`` in one clk cycle and raises ``snap_taken`` and ``snap_ack``.
3. After ``u_snap_ack_sync``, one hclk edge copies the held values into the snapshot registers
   and drops ``snap_req``, which ends SNAP_BUSY.
4. ``snap_taken`` and ``snap_ack`` fall once the core sees the request low.

``cfg_ack`` and ``snap_ack`` go only to the hclk side. Each is a copy of ``cfg_taken`` or
``snap_taken`` that ``ack_enable`` from the reset synchronizer also clears asynchronously (see
Resets), and capture reads the synchronous copy.

Handshake registers
===================

Only the requests, the acknowledges, the synchroniser stages and the hclk control flags are reset.
No holding register or captured value is, so a reset of one side never changes a value that
the other side may be capturing. The clk side also takes no capture while ``rst`` is high, so
its outputs change only with a ``cfg_new`` pulse.

========================================  ======  ========================  =======================
register                                  clock   reset                     role
========================================  ======  ========================  =======================
``cfg_pending``, ``cfg_pending_clear``    hclk    ``ahb_hresetn`` (1, 0)    transfer wanted
``cfg_busy``                              hclk    ``ahb_hresetn``           STATUS.CFG_BUSY
``cfg_req``, ``snap_req``                 hclk    ``ahb_hresetn``           request
``snap_pending``                          hclk    ``ahb_hresetn``           snapshot wanted
``settle_count`` (3 bits)                 hclk    ``ahb_hresetn`` (4)       guard after the reset
``u_cfg_ack_sync``, ``u_snap_ack_sync``   hclk    ``ahb_hresetn``           acknowledge, 2 stages
``cfg_hold_*`` (19 bits)                  hclk    none                      held configuration
``u_core.u_cfg_req_sync``                 clk     ``rst``                   request, 2 stages
``u_core.u_snap_req_sync``                clk     ``rst``                   request, 2 stages
``u_core.cfg_taken``, ``snap_taken``      clk     ``rst``                   capture done
``u_core.cfg_ack``, ``u_core.snap_ack``   clk     ``ack_enable`` (async)    acknowledge to hclk
``u_core.cfg_new``                        clk     ``rst``                   capture pulse
``u_core.cfg_*`` (19 bits)                clk     none                      captured configuration
``u_core.snap_hold_*`` (130 bits)         clk     none                      held counters
========================================  ======  ========================  =======================

The unit testbench measured these latencies (hclk 2.5 ns, clk 1.25 ns at several phases):

========================================================  ======================================
from the edge that ends the write's data phase            to
========================================================  ======================================
``cfg_new`` rising (write to CTRL, RATE or PUNCT)         1 hclk cycle, then the third clk edge
                                                          (5.2 to 5.9 ns)
CFG_BUSY clear                                            5 hclk cycles
SNAP_BUSY clear (SNAP)                                    5 hclk cycles
========================================================  ======================================

Note that a STATUS read whose address phase falls in the data phase of the write still returns
the busy bits from before the write, as the interface specification requires. Software that
polls STATUS right after a write must skip that first read.

Resets
======

Each side may be reset alone at any point of either handshake.

- ``rst_n`` alone clears ``cfg_ack`` and ``snap_ack`` at once through ``ack_enable``, and
  ``rst`` then clears the clk-side request stages, ``cfg_taken``, ``snap_taken`` and
  ``cfg_new``. If the hclk side still holds its request, the core sees it after the reset and
  captures the held values (again, if it had taken them before), so a transfer or snapshot in
  progress completes. A snapshot taken after the reset returns the cleared counters. The hclk
  side may still end a handshake whose acknowledge its synchroniser sampled before ``rst_n``
  fell. A snapshot then returns the counters from before the reset, and a transfer is undone by
  the reset. Such a snapshot is still whole, because the core reloads ``snap_hold_*`` only
  after the reset has ended and its request synchroniser has filled again, at least 7 clk
  periods (8.75 ns) after ``snap_ack`` fell, while the hclk side takes within 2 hclk periods
  (5 ns). This relies on ``rst_n`` lasting at least 5 clk cycles, the minimum that the interface
  specification sets.
- At power-up ``rst`` keeps the unknown state of the synchroniser's second and third flops until
  the second ``clk`` edge, and the core may capture in those edges. ``ack_enable`` is low from
  the start, so no acknowledge reaches ``hclk`` before ``rst`` has acted, and a transfer or
  snapshot started while ``rst_n`` is low waits for the core as after any core reset.
- ``ahb_hresetn`` alone returns the registers to their defaults, drops ``cfg_req`` and
  ``snap_req``, and leaves ``cfg_pending`` set, so the defaults go to the core as a transfer.
  This transfer does not set CFG_BUSY, so STATUS keeps its reset value of 0 unless software
  writes. The snapshot registers read 0 until the next snapshot. The core keeps decoding.

The AHB reset needs one more measure. A request that was raised just before the reset may still
be on its way through the clk-side synchroniser, and the core will capture it and acknowledge.
If the hclk side loaded new held values before that capture, the core could take a mix. So after
``ahb_hresetn`` both handshakes wait until ``settle_count`` has counted down from 4, and then, as
always, until the acknowledge is seen low. By then the acknowledge of such a late capture has
reached ``hclk`` and holds the next start back until it falls. The late capture takes place at
most 2 clk periods after the request fell, and the first start decision uses the acknowledge as
sampled at least 3 hclk periods after that, so the guard holds while the clk period is under
1.5 hclk periods. That covers ``func`` (0.5) and ``shift`` (1.0). The unit testbench also passes
with a 5 ns core clock (2.0), but that run only shows margin and does not prove the case.

Crossings
=========

Nothing else crosses between the clocks. The entries below are for the crossings check. Names
are those of the flattened netlist under the top, and a bus name stands for every bit.

==============================  =================================  ==============================================
scheme                          from                               to
==============================  =================================  ==============================================
synchroniser                    ``u_csr.cfg_req``                  ``u_csr.u_core.u_cfg_req_sync.stage``
synchroniser                    ``u_csr.snap_req``                 ``u_csr.u_core.u_snap_req_sync.stage``
synchroniser                    ``u_csr.u_core.cfg_ack``           ``u_csr.u_cfg_ack_sync.stage``
synchroniser                    ``u_csr.u_core.snap_ack``          ``u_csr.u_snap_ack_sync.stage``
qualified by the request        ``u_csr.cfg_hold_check``,          ``u_csr.u_core.cfg_check``, ``cfg_period``,
                                ``cfg_hold_period``,               ``cfg_x``, ``cfg_y``, ``cfg_clear``
                                ``cfg_hold_x``, ``cfg_hold_y``,
                                ``cfg_hold_clear``
qualified by the acknowledge    ``u_csr.u_core.snap_hold_bits``,   ``u_csr.snap_bits``, ``snap_errors``,
                                ``snap_hold_errors``,              ``snap_overruns``, ``snap_mismatches``,
                                ``snap_hold_overruns``,            ``snap_synced``, ``snap_applied``
                                ``snap_hold_mismatches``,
                                ``snap_hold_synced``,
                                ``snap_hold_applied``
==============================  =================================  ==============================================

The first stage of every synchroniser is gated only by its own domain's reset (``rst`` on
``clk``, ``ahb_hresetn`` on ``hclk``), and only the second stage feeds logic. The capture enables
are ``cfg_req_seen & !cfg_taken & !rst`` on ``clk`` and ``snap_req & snap_ack_seen`` on ``hclk``.

Infrastructure wrappers
=======================

- ``sova_sync`` is a chain of ``STAGES`` flops (2 by default) with a synchronous reset.
- ``sova_reset_sync`` has five flops. The first is cleared asynchronously by ``rst_n`` and
  the second and third sample it without a reset, so ``rst`` rises after the second ``clk``
  edge and falls after the third edge at which ``rst_n`` is sampled high. A second chain of two
  flops, both cleared asynchronously by ``rst_n``, gives ``ack_enable``, which falls at once and
  rises after the second edge at which ``rst_n`` is sampled high, one edge before ``rst``
  falls. It drives only the asynchronous clears of ``cfg_ack`` and ``snap_ack``. In scan mode
  ``rst`` is ``!rst_n`` and ``ack_enable`` is ``rst_n``. The first flop, the acknowledge chain
  and the two acknowledges are the only flops with an asynchronous reset. The two chains' first
  flops are equal, and synthesis keeps them apart so that each feeds only its own chain.
- ``sova_clock_gate`` instantiates ``ICGx2_ASAP7_75t_L`` (pins ``CLK``, ``ENA``, ``SE``,
  ``GCLK``). It has twice the load limit of ICGx1 (92 fF against 46 fF) for 0.015 um2 more area,
  with the same clock-pin load. ``test_en`` drives ``SE``.
- ``sova_sram_128x64`` and ``sova_sram_256x32`` gate the macro clock with their own
  ``sova_clock_gate`` on ``ce``, opened by ``scan_en``, and drive ``ce_in`` with
  ``ce & !scan_en``. The macro is ``u_macro``.
- ``fakeram7_128x64`` and ``fakeram7_256x32`` under ``rtl/models`` are our behavioural models of
  the kit macros, with the macros' own pin names. Every edge with ``ce_in`` high loads ``rd_out``
  with the addressed word as it was before the edge, so a write shows the old word, and a write
  replaces the whole word. This is the kit's model with its OR-ed write taken as an overwrite.
  On an edge with ``ce_in`` low, which the wrappers give only in shift, ``rd_out`` holds, where
  the kit's model makes it unknown. They use no system task.

Verification
============

The unit testbenches are in ``tests/unit/csr`` (``make all`` there). ``tb_csr`` drives the AHB
port from a model of the registers and checks every read word and the zero ``ahb_hrdata``
outside read data phases. A monitor on ``clk`` checks that each configuration the core takes is
one that software wrote, never an older one than the last taken, and that the core outputs change
only with ``cfg_new``. All four counter inputs are derived from one count, so a snapshot from more
than one clk cycle breaks their relation. A check on the held data fails when a capture on either
side comes less than one clk period (the crossing bound in the constraints) after the held value
changed. Each reset is applied alone at every offset within a configuration transfer and within
a snapshot (24 clk cycles for ``rst_n``, 16 hclk cycles for ``ahb_hresetn``), and a transfer
follows in the first cycle after the AHB reset. ``ack_enable`` is driven as the reset
synchroniser drives it, falling two clk edges before ``rst`` rises and rising one edge before it
falls.

``tb_csr_powerup`` joins ``sova_reset_sync`` and ``sova_csr`` to a small core model whose counters
and flags power up random, clear on ``rst`` and then count. Verilator gives every flop a random
power-up value for each seed (``--x-initial unique``). ``rst_n`` is low and ``clk`` stopped from
power-up, and ``clk`` starts at a random time and phase. In the first case SNAP is written while
``rst_n`` is low, STATUS must read both busy bits set until the core has left reset, and the
snapshot must return the cleared counters and flags. In the second, software writes nothing,
and the transfer of the defaults must reach the core after its reset and be applied at a frame
mark. In both, neither acknowledge synchroniser on ``hclk`` may see a 1 before ``rst`` falls.
An event simulator applies an asynchronous clear only on an edge, so the bench drops ``rst_n``
1 ps after power-up, which clears the asynchronous flops as power-up with ``rst_n`` low does.

==================  ======================================================================  ========
bench               runs                                                                    result
==================  ======================================================================  ========
``tb_infra``        synchronisers, reset synchroniser, clock gate, both SRAM wrappers fed   pass
                    from flops on ``clk`` with the old word expected on a write, two seeds
``tb_csr``          clk at 1.25 ns (two phases), 1.252 ns and 1.246 ns (phase drift),       pass
                    2.502 ns and 5.002 ns, about 12,000 hclk cycles each
``tb_csr_x``        Icarus, four-state: both resets, register reads, a write, SNAP, then    pass
                    each reset alone
``tb_csr_powerup``  200 power-up states for each of the two cases                           pass
==================  ======================================================================  ========

In ``tb_csr_x`` the AHB outputs, ``cfg_new`` and ``cnt_clear`` are known from the first cycle
after the resets. ``cfg_check``, ``cfg_period``, ``cfg_x`` and ``cfg_y`` have no reset and are
unknown until the defaults transfer, which the core captures 5 hclk cycles after
``ahb_hresetn`` rises. From then on no output is unknown.

We planted 24 faults in the RTL, one at a time, and ran ``tb_csr`` with clk at 1.25, 1.252,
2.502 and 5.002 ns. 23 failed at least one run. Removing the settle count fails only at the 2.502 ns and 5.002 ns
ratios, and dropping the acknowledge test before a new snapshot only at 5.002 ns, as expected
from the margins above. A capture from the unsynchronised request is not seen by simulation at
all, so that fault is left to the crossings check. Metastability itself, and the order in which
two clocks' edges meet within a setup window, are outside what these benches can show.
