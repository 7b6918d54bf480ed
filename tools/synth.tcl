# gatesyn script for one level; flow.mk passes the settings in the environment
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT_DIR]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# slow corner only; the first library sets the time unit, macros come last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_WIRE_RC]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# registers stay as written, so that the equivalence check and the scan swap pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
# modules that the sources lack are taken from the folder of the RTL
read_rtl -top $top {*}$rtl_options -library_dir [setting SYNTH_LIBRARY_DIR] {*}[setting SYNTH_FILES]

# the constraints source their neighbours in the design and the sign-off helper
set ::env(DESIGN_DIR) [setting SYNTH_DESIGN_DIR]
read_sdc -read_dir [setting SYNTH_SDC_HELPER_DIR] [setting SYNTH_SDC]

synthesize -stages $out/stages

report_results
report_cell_usage
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
