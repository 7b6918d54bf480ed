# plain flops become scan flops of the same drive: DFFHQNx<n> to SDFHx<n>
# a flop with an asynchronous reset has no scan twin and stays, as do the synchronizers built of them
source $::env(FLOW_DIR)/common/scan_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    continue
  }
  if { [scan_is_excluded $inst] } {
    incr synchronizers
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  # SI shares D until the chains are stitched, so the pin is driven and timed like D
  [$scan_inst findITerm SI] connect $data
  incr swapped
}
utl::report "scan swap: $swapped flops replaced by scan flops, $synchronizers synchronizer and clock flops kept plain"

set remaining [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
utl::report "scan swap: $remaining flops left without a scan twin"
