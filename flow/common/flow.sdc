# the constraints of the level and mode, read where they lie so that their own sources resolve
source $::env(FLOW_CONSTRAINTS)
