========================================
Power of release 1.2 (run power_1.2)
========================================

Sign-off gives release 1.2 43.07 mW at TT with the activity of the workload run. This record
breaks that figure down by group and by unit. It reads the files that the ``--release`` sign-off
of run ``release_1.2`` wrote and the routed database, and changes nothing in the build::

   BUILD=<release build folder of 35aaa84>
   python3 scripts/power/report.py \
       --instances $BUILD/signoff/sova_dec/power/instances.tsv \
       --activity $BUILD/signoff/sova_dec/activity/activity.tcl \
       --report $BUILD/signoff/sova_dec/report.json \
       --odb $BUILD/flow/results/asap7/sova_dec/main/6_final.odb \
       --limits signoff/sova_dec.limits.toml

The groups add up to sign-off's ``power_mw`` (difference 0.0000 %), and the clock network found
by tracing back from every clock pin equals sign-off's clock group. The SRAM power and the
allowance are estimates (typical-only fakeram view, 3.0 mW a macro from the limits). The
excerpt below is the script's output, unchanged.

Groups
======

::

   ===================  ======  ========  =========  =======  ======  =====
   group                 cells  internal  switching  leakage   total      %
   ===================  ======  ========  =========  =======  ======  =====
   clock network          1671     1.948      1.721    0.009   3.678    8.5
   registers              7523     4.954      0.541    0.021   5.516   12.8
   combinational logic   30781     1.806      1.548    0.036   3.389    7.9
   hold buffers           4002     0.166      0.133    0.003   0.302    0.7
   other flow buffers     1157     0.101      0.729    0.002   0.832    1.9
   SRAM macros               8     4.307      0.013    1.031   5.351   12.4
   SRAM allowance            8    24.000      0.000    0.000  24.000   55.7
   fill, tap and decap   76709     0.000      0.000    0.000   0.000    0.0
   total                121851    37.282      4.685    1.101  43.068  100.0
   ===================  ======  ========  =========  =======  ======  =====

Units
=====

::

   
   ==============  =====  =========  =====  =======  =====  ======  ======  ====
   unit            clock  registers  logic  buffers   hold    SRAM   total     %
   ==============  =====  =========  =====  =======  =====  ======  ======  ====
   u_acs_a         0.782      2.054  0.952    0.047  0.030   0.000   3.865   9.0
   u_acs_b         0.710      1.891  1.091    0.049  0.034   0.000   3.776   8.8
   u_pcu           1.128      1.070  1.188    0.603  0.094   8.317  12.401  28.8
   u_rmu           0.270      0.083  0.064    0.029  0.003   0.000   0.449   1.0
   u_tbu           0.228      0.075  0.037    0.036  0.081  13.696  14.154  32.9
   u_dly           0.179      0.083  0.024    0.027  0.019   7.338   7.670  17.8
   u_in            0.171      0.096  0.019    0.030  0.035   0.000   0.351   0.8
   u_csr           0.133      0.109  0.003    0.000  0.004   0.000   0.249   0.6
   u_mon           0.052      0.032  0.006    0.001  0.003   0.000   0.095   0.2
   top             0.026      0.022  0.002    0.009  0.000   0.000   0.059   0.1
   not attributed                                                    0.001   0.0
   total                                                            43.068
   ==============  =====  =========  =====  =======  =====  ======  ======  ====
   

The 4,002 hold buffers take 0.30 mW, and the SRAM allowance is more than half of the total.
