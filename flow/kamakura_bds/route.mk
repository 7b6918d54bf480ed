# clock tree; timing repair follows in the hook, after the clock edits, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export CLOCK_EDITS_TCL = $(FLOW_DIR)/kamakura_bds/clock_edits.tcl
export DIVIDER_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# lane stage: SLVT registers on a leaf of their own, and delay cells ahead of each forwarding cell
export LANE_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
export LANE_REGISTER = SDFHx2_ASAP7_75t_SL
# the inverter drives the pin: one register and one driver after the leaf, about 70 ps at SS
export LANE_DATA_INVERTER = INVx3_ASAP7_75t_SL
export LANE_SCAN_BUFFER = BUFx2_ASAP7_75t_R
export LANE_DELAY_CELL = BUFx2_ASAP7_75t_SL
export LANE_DELAY_MAX = 12
export LANE_DELAY_TRIMS = BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R

export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# global and detailed routing
# no repair after global routing: its buffers went into the channel between partitions 1 and 2, which
# 2,550 nets already cross on 1,906 tracks, and the incremental route then failed for congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/place.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
