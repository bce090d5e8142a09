# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and Vt, so QN keeps its loads. SE joins
# scan_en now; SI is stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lmap inst [$block getInsts] {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  set inst
}]]
puts "scan: $swapped flops swapped to SDFH, $left sequential cells without a scan twin"
if {$left > 0} { error "scan: every flop must become a scan flop" }
