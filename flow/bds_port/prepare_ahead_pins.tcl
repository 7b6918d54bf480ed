# the south pins on their lane slots as in the released partition, and every north pin where the
# released partition's pin placement put it, since the top's wires end on those shapes
source $::env(FLOW_DIR)/bds_port/pins.tcl
source $::env(RELEASED_PIN_PLACEMENT)
