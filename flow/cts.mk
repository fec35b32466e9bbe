# CLOCK TREE
# The flow's own repair after the tree is skipped and run in the hook instead, after
# the SDC is read again with the tree's arrivals. BUFx12 keeps the tree shallow on M5.
export PRE_CTS_TCL = $(SOVA_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(SOVA_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's own clustering gave leaf buffers of 11 sinks on average. Clusters of
# up to 30 sinks within 60 um took the tree from 1,312 to 1,059 buffers and its power at the
# workload from 5.25 to 3.78 mW, with the sink slew at 60 ps at SS before routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60

# TIMING REPAIR
# Repair runs after the tree and again at global route. A scan link between flops on
# one leaf has about 17 ps of hold slack at FF (clock-to-QN 30 ps, hold 5 ps, 8 ps of
# uncertainty), so a margin of 20 ps put a buffer on almost every link (5,939 in the
# tree stage of variant main). 10 ps keeps a margin over sign-off's extraction and
# leaves those links alone.
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
