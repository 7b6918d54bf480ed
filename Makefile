# physical design flow; the tools behind each step are named in tools/
.PHONY: all synth-port floorplan-port place-port abstract-port synth-top floorplan-top place-top
.PHONY: check-floorplan equiv-port picture

all: place-port place-top check-floorplan

include tools/flow.mk

# port partition
synth-port: bds_port-synth
floorplan-port: bds_port-pdn
place-port: bds_port-checks
abstract-port: bds_port-abstract

# top level, with the partitions as abstracts
synth-top: kamakura_bds-synth
floorplan-top: kamakura_bds-pdn
place-top: kamakura_bds-checks

# floorplan and scan targets of both placed levels
check-floorplan: bds_port-detail_place kamakura_bds-detail_place
	$(call floorplan_check,bds_port,$(call results,bds_port)/3_place.odb)
	$(call floorplan_check,kamakura_bds,$(call results,kamakura_bds)/3_place.odb)

# the partition's placed netlist against its RTL
equiv-port: equiv-bds_port

# pictures of both placed levels
picture: picture-bds_port picture-kamakura_bds
