export PLATFORM = asap7
export DESIGN_NAME = kamakura_bds
export DESIGN_NICKNAME = kamakura_bds

# netlist and constraints come from the synthesis stage
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_SDC)

# the partitions are placed as abstracts, the memories as macros
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(PORT_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_GDS = $(PORT_GDS)

# timing at both corners, slow first; the memories have a typical view only
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_FAST_LIB)

# the typical corner serves only the timing view written for the chip
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_TYPICAL_LIB)

# floorplan: the die follows from the partition's size, which the floorplan hook reads from its abstract
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/kamakura_bds/floorplan.tcl

# heights of the bands that carry the horizontal wiring: the crossbar between the partitions and the
# memory clusters, over which the partitions leave no horizontal layer, and the stream along the north edge
export CROSSBAR_ROWS = 16.0
export STREAM_ROWS = 19.0

# scan flops swapped in after the floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R

# the divider's register drives cfg_clk and is clocked from the root of the core_clk tree; as a scan
# flop its output would feed the next flop's scan input some 200 ps before that flop's clock, on a net
# that timing repair leaves alone as part of the clock network, and in shift scan_mode bypasses it
export SCAN_EXCLUDED = u_clk_div.divided*

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/kamakura_bds/macro_place.tcl

# every macro is placed by script; the memories' halos are set there, the partitions have none
export MACRO_PLACE_HALO = 0 0

# rows are cut close to the macros, so that the lane stage has rows under the partitions;
# the memories' wider halos are soft blockages from the macro placement
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 0.54

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid, straps on M7 across the partitions
export PDN_TCL = $(FLOW_DIR)/kamakura_bds/pdn.tcl

include $(FLOW_DIR)/kamakura_bds/place.mk
include $(FLOW_DIR)/kamakura_bds/route.mk
