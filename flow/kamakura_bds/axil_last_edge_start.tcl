# the routed top of release 1.4 before fill, as DEF: the start that sign-off holds the ECO to
read_db $::env(ECO_START)
write_def $::env(RESULTS_DIR)/axil_last_edge_start.def
