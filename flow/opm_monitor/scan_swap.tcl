# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and threshold, so QN keeps its loads. SE goes
# to scan_en now, and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped to SDFH, $left sequential cells without a scan twin"
if {$swapped == 0 || $left > 0} {
  error "scan: every flop must become a scan flop"
}
