=============================
Sign-off of the cc531b1 build
=============================

This is the first run of ``make signoff`` from a clean checkout: RTL 9fd4878 (frozen), flow and
constraints of cc531b1, variant ``main``, an empty build folder and 8 threads::

   make signoff FLOW_VARIANT=main NUM_CORES=8 SIGNOFF_ARGS=--record

Against m4 the flow has two changes. The port-register balance adds clock buffers only
(fc74e36), and the flow SDC gives the SRAM clock pins 18 ps of hold uncertainty in place of the
clock's 8 ps (cc531b1), because the flow's estimate at those pins had been 15 to 25 ps better
than sign-off's extraction in m3 and m4.

The flow took 6,220 s from synthesis to GDS, 3,202 s of it in detailed routing. The router
reached 0 markers in its ninth pass. The project's own checks and the views followed, then
the sign-off command, which took 1,283 s.

Verdict
=======

::

   SIGNOFF FAIL sova_dec (not signed off): 25 passed; failed: clocks, record; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both failures came from the pending list and not from the design::

   fail pending/slew/func/TT: nothing fails under the pending row sova_dec:clocks:slew/func/TT: remove the row
   fail pending/*: nothing fails under the pending row sova_dec:record: remove the row

The clock-slew rows of m4 no longer apply (22.2 ps at TT against 60), and the record was written
by this run. The rows were removed in c5f022f, and ``make signoff`` was run again from a clone of
c5f022f on the same build folder. No flow stage ran again, since no stage's inputs had changed.
The own checks and the views were rebuilt, and the command gave::

   SIGNOFF OPEN sova_dec (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same 17 figures in ``runs/signoff.csv``. The lock check passed there. In the first run
it was not applicable, because that clone stood where the locked limits are not found.
``goals`` stays open on the throughput row alone (2.4 cycles a bit against 2.0, see the
specification, Throughput).

Results
=======

===============  ==========================================================================
check            result
===============  ==========================================================================
slack            PASS: setup +173.3 ps (SS), hold +5.5 ps (FF), both modes
clocks           slew 22.2 ps at TT (limit 60), port skew 32.3 ps from the mean at SS
                 (limit 62.5)
electrical       PASS, 13 of 13
routing          PASS, 0 markers
drc              PASS, 0 judged, 17,001 markers in 17 stock rules, 49 of 242 windows
lvs              PASS, metal and vias traced to the cells' pins
equiv, rtl       PASS
gatesim          PASS, 24 of 24
bench            PASS, 16 of 16
coverage         PASS
mutants          PASS, five survivors with written reasons
crossings        PASS, 6 of 6
power            56.3 mW, workload activity
ir               PASS: 2.14 % (15.0 mV) on VDD at ``u_tbu.u_surv2``, 2.03 % on VSS
===============  ==========================================================================

Hold
----

The worst hold paths at FF now run from the monitor's counters into the AHB snapshot
registers, and the SRAM data pins follow:

::

   u_mon.cnt_mismatches[26]$_SDFF_PP0_ -> u_csr.u_core.snap_hold_mismatches[26]$_DFFE_PP_   0.0055 slack (MET)
   u_dly.write_data[9]$_DFFE_PP_ -> u_dly.u_delay0.u_macro                                0.0059 slack (MET)

The worst SRAM pin has 5.9 ps of hold against 1.3 ps in m4. The flow's final report, with one
SPEF for both corners and the 18 ps at the SRAM pins, still read -6.9 ps at that pin, so the
estimate there remains about 13 ps better than extraction.

Port registers
--------------

The balance found the 21 port registers 12.8 to 37.5 ps after the mean and added no buffer,
since none arrived more than 20 ps before the latest. The clock report of the routed block gives
a spread of 17.3 ps (SS), 17.5 ps (FF) and 17.6 ps (TT), within the specification's 30 ps.

Sizes
=====

==========================  ==========  ==============
figure                      m4          cc531b1
==========================  ==========  ==============
cells after synthesis       (none)      55,850
placed standard cells       55,656      55,949
cell area                   7,711 um2   7,734 um2
utilization                 46.7 %      46.4 %
SLVT share                  4.23 %      4.19 %
hold buffers, tree stage    795         1,071
hold buffers, global route  22          16
wire length                 239,812 um  240,331 um
setup, SS                   +127.4 ps   +173.3 ps
hold, FF                    +1.3 ps     +5.5 ps
clock slew, TT              139.5 ps    22.2 ps
port-register spread, SS    59.6 ps     17.3 ps
==========================  ==========  ==============

The tree stage added 276 more hold buffers than in m4. Only 22 more of the final ones drive an
SRAM pin directly (95 against 73), so most of the rise came with this run's tree. No
shape lies above M7 in the GDS, the shift simulation passed on all eight chains, and the views
were built and checked.

Not run
=======

No ECO stage ran, since no violation was left. A trial of a post-route hold ECO on m4 (repair
after extraction, then incremental global and detailed routing in a fresh session) was stopped
in the router's first pass at over 573,000 markers: the router took every untouched net's old
wire for an obstacle, with or without guides on those nets. The trial script was not kept.
