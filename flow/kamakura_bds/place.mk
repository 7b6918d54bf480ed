# the top fills 27% of its free rows; at a target of 65% the placer packed the crossbar band above
# partitions 1 and 2 to that density, and global routing overflowed there
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# the placer leaves the netlist alone, and the repairs after it buffer the long nets once
export GPL_KEEP_OVERFLOW = 0

# pins are constrained once the macros stand, after the first placement without them
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/kamakura_bds/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/kamakura_bds/channels.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/kamakura_bds/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/common/place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/common/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place.tcl
