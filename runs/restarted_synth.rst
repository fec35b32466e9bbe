===============================
Synthesis restarted under place
===============================

The run synthesized the working tree (55,688 cells), sized the core at 213.354 x 106.650 um and
finished the floorplan. ``make place`` then called ORFS's ``place`` target, which checks the
whole chain of dependencies, and an RTL file had been edited since synthesis:

::

   make ... FLOW_VARIANT=main ... floorplan
   /opt/orfs/flow/scripts/synth.sh /opt/orfs/flow/scripts/synth_canonicalize.tcl ...
   make ... FLOW_VARIANT=main ... place
   /opt/orfs/flow/scripts/synth.sh /opt/orfs/flow/scripts/synth_canonicalize.tcl ...

Synthesis started a third time, on yet another state of the RTL, and the run was stopped.

The fix is in the Makefile: each stage is a file target, and ORFS runs only that stage through
its ``do-`` target, so an edit made while a later stage runs no longer starts synthesis again.
Runs that are recorded here synthesize a committed RTL, exported with ``git archive`` under
``build/flow/rtl_snapshot/`` and passed as ``VERILOG_FILES``.

=========================  ==================  ===================
item                       before              after
=========================  ==================  ===================
stage reached              floorplan           placement
synthesis runs for place   3 (stopped)         1
=========================  ==================  ===================
