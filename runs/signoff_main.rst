=====================================
First whole sign-off, variant main
=====================================

The RTL of 6f87198 was taken through ``make final FLOW_VARIANT=main NUM_CORES=8`` (flow of
0515e56: M4 tracks moved, scan chains ordered again after the tree, hold margin 20 ps), and then
through ``signoff run signoff/sova_dec.toml -D variant=main`` in full. It is the first run that
reached GDS. Detailed routing ended after 64 passes with 2 markers.

Verdict
=======

``SIGNOFF FAIL``: 22 checks passed, six failed (gatesim, rtl, routing, slack, electrical,
record), goals is open on its pending row, and frozen, antenna, rebuilt, levels and faults had
nothing to judge.

==============  ================================================================================
check           what failed, and the change that answers it
==============  ================================================================================
slack           ``setup/func/SS: -0.24802 ns ... scan_in[3] to ...delay_line[7][9]$_DFF_P_/SI;
                7 of 16668 endpoints miss``. The scan inputs carry their 1.25 ns budget in
                ``func`` too, where no register samples them. ``constraints/func.sdc`` now drops
                their setup, with hold kept (0f638ee).
electrical      ``port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0]
                ...``. The chain gates drove the ports directly. ``flow/scan_outputs.tcl`` adds
                a buffer after the tree (0f638ee).
routing         ``rules/Metal_Spacing/M4: 2``, at the lowest pin of the upper survivor banks,
                against the obstruction of the abutted lower bank. The banks now stand 0.288 um
                apart (cb8015f).
rtl             ``380 of 8072 registers' next states differ from the RTL``, all in the ACS links'
                delay lines. Synthesis inferred each as a memory and regrouped it into 40-bit
                words, so no register kept its RTL name. The array is now packed (9fd4878).
gatesim         ``final/test=reset_core ... scan_out is 1a with scan_mode low``. The bench lowered
                ``scan_mode`` at the falling edge at which it reads ``scan_out``, which in the
                netlist settles a delta later. The bench now lowers it after a rising edge (9fd4878).
record          no row in ``runs/signoff.csv`` yet.
==============  ================================================================================

The hold slack passed, but only just: 3.8 ps at FF, at the data pins of ``u_dly.u_delay1``. Its
clock gate stood far from the macro and drove the clock pin over 26 fF with a 78 ps edge, so
the macro was clocked 27 ps after the flops that feed it. The gates are now moved in front of
their macros before the tree (7cfa1e7).

Figures
=======

=============================  ===============  ==================================
figure                         value            limit
=============================  ===============  ==================================
setup slack, func SS           -248 ps          0 (only the seven scan inputs)
hold slack, FF                 +3.8 ps          0
port-register skew             52.9 ps          5 % of the period
clock latency, SS              303 ps
clock skew, SS                 74 ps
clock slew                     31.9 ps          60 ps
static IR drop                 2.14 % (15 mV)   2.5 %
power, workload                56.6 mW          (32.2 mW of it the SRAMs' Liberty)
placed cells                   60,504           (fill, decap and taps excluded)
utilization                    48.1 %
wire length                    245,850 um
DRC                            0 judged         17,530 markers in stock rules
LVS, equivalence, crossings    pass
coverage, lines and branches   94.5 %, 93.8 %   90 %
mutants, all and control       93.3 %, 85 %     85 %, 70 %
=============================  ===============  ==================================

The project's own checks on the same database: no shape above M7 in the GDS, SLVT 3.74 % of
60,504 standard cells, and the shift simulation passed on all eight chains of the final netlist.
