add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 between the macros, and M7 across everything
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut arrays between M6 and M7 stand closer than the V6 spacing rule allows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their M6 supply pins join the M7 straps that cross them; the core's straps stop 0.5 um
# short of a partition, since a strap cut at its edge ended 68 nm from the partition's obstruction on M6
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bds_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories: their M4 supply pins join M5 straps over them, twice as dense as the core's, since the
# schedule memory, 1 mW on few straps, dropped 2.5% at 5.4 um where every other memory stayed under 0.7%
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
