# CLOCK TREE
# The flow's own repair after the tree is skipped and run in the hook instead, after
# the SDC is read again with the tree's arrivals. BUFx12 keeps the tree shallow on M5.
export PRE_CTS_TCL = $(SOVA_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(SOVA_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
