# FLOORPLAN
# The core is sized from the synthesised netlist in the floorplan's first hook, and
# the pins are placed there too, which also keeps the flow's own pin placer out.
export SOVA_UTILIZATION = 0.46
export SOVA_ASPECT = 0.5
export SOVA_MARGIN = 1.08
# The outline was set from the NPAIR = 2 netlist at the RTL freeze.
export SOVA_CORE_SIZE ?= 204.714 102.330
export PRE_FLOORPLAN_TCL = $(SOVA_ROOT)/flow/core_size.tcl
export FOOTPRINT_TCL = $(SOVA_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(SOVA_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SOVA_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(SOVA_ROOT)/flow/pdn.tcl
