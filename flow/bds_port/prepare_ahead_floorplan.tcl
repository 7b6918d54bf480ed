# the partition of release 1.3 is laid out anew in the outline of the released partition: the die and
# the rows of the 1.0 floorplan, since the size rule of the first floorplan would grow the core with the
# added cells and the outline is frozen
unset -nocomplain ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) "0 0 66.36 66.36"
set ::env(CORE_AREA) "1.08 1.08 65.232 65.07"

# the flow repairs timing in this step too, and must keep to the barred cells
set_dont_use $::env(DONT_USE_CELLS)
