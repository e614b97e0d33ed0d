# Swap the mapped flops for scan flops by odb, because scan_replace crashes on asap7.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, SI is held on the flop's own QN:
  # no tie net then spans the block, and shift timing stays local.
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
puts "scan_flops: replaced $swapped flops by scan flops, SE on [$scan_enable getName]."
