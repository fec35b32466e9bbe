======================================
Sign-off of variants m3 and m4
======================================

Both variants carry the fixes that the first whole sign-off (``signoff_main.rst``) called for in
the flow: M4 tracks on the macro pins, survivor banks 0.288 um apart, chains ordered again after
the tree, scan_out buffers, a hold margin of 10 ps and the port-register balance of 573d7f5,
which moved late registers up the tree.

- ``m3``: the netlist of RTL 6f87198 (delay lines unpacked), placed again for the bank gap, flow
  of 0f638ee.
- ``m4``: RTL 9fd4878 (delay lines packed) from synthesis, flow of 7cfa1e7, which also moves each
  SRAM's clock gate in front of its macro before the tree. ``make final FLOW_VARIANT=m4
  NUM_CORES=8`` took about 100 minutes. Detailed routing ended with 0 markers.

Sign-off ran in parts on each (``--only``), so neither run is a verdict. Lock, design, bench,
coverage, mutants and goals ran on RTL 9fd4878 in a run of their own: bench 16 of 16, coverage
94.5 % of lines and 93.8 % of branches, mutants 28 of 30 and 17 of 20, and goals open on the
throughput row only.

Results
=======

============  ===================================  ===================================
check         m3                                   m4
============  ===================================  ===================================
slack         FAIL: hold at FF -2.0 ps, 8 SRAM     PASS: setup +127.4 ps, hold +1.3 ps
              data pins of ``u_pcu.u_cmp0``
clocks        FAIL: slew 126.8 ps at TT            FAIL: slew 139.5 ps at TT
              (limit 60), 18 clock pins            (limit 60), 19 clock pins
routing       PASS, 0 markers                      PASS, 0 markers
electrical    PASS                                 PASS
rtl           PASS                                 PASS
gatesim       not run                              PASS, 24 of 24
equiv, lvs    PASS                                 PASS
power, ir     PASS, drop 2.14 %                    PASS, drop 2.14 % (VDD), 2.03 % (VSS)
drc           PASS, 0 judged, 17,181 stock         PASS, 0 judged, 16,953 stock
============  ===================================  ===================================

Slew
----

::

   fail slew/func/TT: 139.53 ps (at most 60), u_rmu.dec_rel[5]$_SDFF_PP0_/CLK; 19 of 8137 pins over

The pins over the limit are the port registers that the balance of 573d7f5 moved onto the input
net of their leaf buffer, which spans the die, and on the tree of m4 it left ``u_in.valid_q``
55.4 ps early:

::

   [INFO FLW-0070] port registers: 21, 2 clock buffers added, 33 moved up a level, offsets -55.4 to 13.7 ps at the slow corner

The balance now adds clock buffers only (fc74e36). Applied to the tree of m4 in a
separate session it gave offsets of 9.0 to 28.9 ps (SS) and 6.2 to 23.8 ps (FF) with 24
buffers, but that tree already held the moved registers, so the new rule has not yet been
through routing.

Hold
----

m3 missed hold by 2.0 ps at the SRAM data pins, behind the gate that clocked the macro late.
m4 moves the SRAM clock gates in front of their macros and passes hold at every corner, with
1.3 ps to spare, where the flow's own estimate after global routing had repaired to 10 ps.

Sizes
=====

==========================  ==========  ==========
figure                      m3          m4
==========================  ==========  ==========
placed cells (no fill)      55,481      55,656
cell area                   7,671 um2   7,711 um2
utilization                 46.5 %      46.7 %
hold buffers, tree stage    936         795
hold buffers, global route  22          22
wire length                 242,515 um  239,812 um
clock latency, SS           306 ps      307 ps
port-register skew          35.0 ps     47.6 ps
==========================  ==========  ==========

The project's own checks on m4: no shape above M7 in the GDS, SLVT 4.23 % of the standard
cells, and the shift simulation passed on all eight chains of the final netlist.
