# clock tree; timing repair follows in the hook, against the constraints read again after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl

# SLVT buffers keep the insertion inside the partition's share of the budget (200 ps), where the
# platform's first flavour gave 214 to 230 ps
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# hold is repaired with a margin, since a copy in the top sees a few picoseconds less than alone
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/place.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
