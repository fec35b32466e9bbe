# PLACEMENT
# Cells fill about 42 % of the rows that the macros leave. At a target density of
# 0.62 the placer left the west fifth of the core and its north-west and south-west
# corners empty and packed the path-compare unit. At 0.48 the units spread over the
# whole core, and the worst slack after placement rose from +212.7 to +231.7 ps for
# 16 % more wire.
export PLACE_DENSITY = 0.48
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SOVA_ROOT)/flow/scan_stitch.tcl
export SOVA_SCAN_CHAINS = 8
