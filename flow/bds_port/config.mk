export PLATFORM = asap7
export DESIGN_NAME = bds_port
export DESIGN_NICKNAME = bds_port

# netlist and constraints come from the synthesis stage
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_SDC)

# timing at both corners, slow first
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# the typical corner serves only the timing view written for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan: a square core at 62% utilization once the flops are scan flops
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/bds_port/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R

# scan: three chains on core_clk and one on port_clk; the synchronizers stay plain flops
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk port_clk
export SYNCHRONIZERS = u_core_reset.* u_fifo_wr_reset.* u_fifo_rd_reset.* u_port_reset.* u_port_up_sync.* \
  u_fifo.u_rd_sync.* u_fifo.u_pub_sync.*

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid, supply pins on M6
export PDN_TCL = $(FLOW_DIR)/bds_port/pdn.tcl

include $(FLOW_DIR)/bds_port/place.mk
include $(FLOW_DIR)/bds_port/route.mk
