# the routed top of releases 1.1 to 1.3 before fill, as DEF: the start that sign-off holds the ECO to
read_db $::env(ECO_START)
write_def $::env(RESULTS_DIR)/handshake_reset_start.def
