=========================================================
Build without the SRAM hold allowance (run eco_noallow)
=========================================================

The flow SDC gives the eight SRAM clock pins 18 ps of hold uncertainty ahead of routing, where
the clock's own is 8 ps, because the flow's estimate at the SRAM data pins read 15 to 25 ps better
than the extraction of the routed wires. The ECO after routing now repairs with that extraction,
so this run asks whether the allowance can go.

A clean clone of 8e5c49e with the four lines of the allowance (its comment and the
``set_clock_uncertainty -hold 18`` line) deleted from ``flow/sova_dec.sdc`` ran ``make eco
FLOW_VARIANT=main NUM_CORES=7`` in an empty build folder. The change was not committed. The
release run of ceed6bb, with the allowance, ran beside it at 8 threads and is the comparison. The
ECO hold target was 14 ps in both.

===========================================  =================  =================
extracted, flow's rules                      with (ceed6bb)     without
===========================================  =================  =================
hold buffers, clock-tree stage               1,149              864
hold buffers, global-route stage             50                 27
before the ECO: setup SS / hold FF           +182.6 / +0.2 ps   +147.4 / -9.8 ps
ECO cells added                              609 BUFx2          661 BUFx2
nets routed again, markers after             1,216, 0           1,320, 0
after the ECO: setup SS / hold FF            +183.2 / +11.5 ps  +147.3 / +3.1 ps
worst hold endpoint after the ECO            ``u_csr.u_core.``  ``u_tbu.u_surv2.``
                                             ``snap_hold_``     ``u_macro/``
                                             ``bits[24]/D``     ``wd_in[33]``
===========================================  =================  =================

Without the allowance the ECO ends at +3.1 ps at the fast corner, at a survivor SRAM's data pin
(+5.1 ps at S0's), short of the 10 ps that the block keeps for a top's flat timing. Before the
ECO the worst pins were the delay SRAMs' ``wd_in`` at -9.8 ps. The repair reaches 14 ps on its
estimate, but the buffers in front of the SRAMs route to M4 pins among the macro's pin rows, and
their routed wires read about 11 ps less than the estimate, against about 2.5 ps at registers.
The allowance therefore stays: it lets the repair ahead of routing put the hold buffers in front
of the SRAMs while there is room, and the ECO then has little to do there.

Log excerpts (``5_4_eco_before.log``, ``5_4_eco_after.log`` of the run without the allowance)::

   eco before slow: setup 147.4 ps (TNS 0.0), hold 18.0 ps (TNS 0.0)
   eco before fast: setup 500.2 ps (TNS 0.0), hold -9.8 ps (TNS -59.6)
   u_dly.u_delay0.u_macro/wd_in[3] (fakeram7_256x32)  279.06  269.30   -9.76 (VIOLATED)
   eco after slow: setup 147.3 ps (TNS 0.0), hold 31.1 ps (TNS 0.0)
   eco after fast: setup 500.0 ps (TNS 0.0), hold 3.1 ps (TNS 0.0)
   u_tbu.u_surv2.u_macro/wd_in[33] (fakeram7_128x64)  260.16  263.26    3.10 (MET)
   u_tbu.u_surv0.u_macro/wd_in[33] (fakeram7_128x64)  260.31  265.36    5.05 (MET)
