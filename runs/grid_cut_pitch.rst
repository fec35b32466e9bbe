===========================
Grid DRC and the V6 pitch
===========================

The early grid DRC (``make check-grid``) ran on the floorplan of 1b1ba82 twice, once with the
grid as committed and once with the ``-cut_pitch {0.34 0.08}`` removed from the M6 to M7
connection, so that pdngen chose its own via arrays.

::

   FAIL V6.S.1-2-3: 7956 markers, first at (7.261, 3.163)
   grid DRC: FAIL (7956 markers in 82 windows of 10 um, reports in .../grid_drc/no_cut_pitch)

pdngen's arrays under the 0.544 um M7 straps put the V6 cuts 34 nm apart, and the deck wants
45 nm. With the cut pitch the same windows are clean:

::

   grid DRC: PASS (0 markers in 82 windows of 10 um, reports in .../grid_drc/main)

===================================  ================  ==============
item                                 pdngen's arrays   cut pitch
===================================  ================  ==============
V6.S.1-2-3 markers                   7,956             0
V6.M7.AUX.2 notes (via width)        4,896             918
===================================  ================  ==============

The M5 width of R6 needed no such run: pdngen itself refuses 0.096 um on M5 (PDN-0114), since
the technology LEF allows only 0.024, 0.12, 0.216 um and so on.

Each run took about 6 minutes on 6 threads. The deck on the whole die had not finished after
30 minutes, which is why the check runs on windows.
