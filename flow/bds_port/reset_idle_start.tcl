# the routed partition of release 1.0 before fill, as DEF: the start that sign-off holds the ECO to
read_db $::env(ECO_START)
write_def $::env(RESULTS_DIR)/reset_idle_start.def
