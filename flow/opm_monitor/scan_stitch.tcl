# SCAN CHAINS
# The flops are cut into 4 chains of equal length by x. Each chain runs up the west half of
# its strip and down the east half, in bands of 2 um that alternate direction, so that both
# ends lie near the south edge, where the scan pins are, and each hop is short.
set block [ord::get_db_block]
set chains 4
set band [ord::microns_to_dbu 2.0]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set ordered {}
  set index 0
  foreach flop $strip {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    if {$index < $middle} {
      set key [list $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      set key [list [expr {1000000 - $row}] [expr {$row % 2 ? $x : -$x}]]
    }
    lappend ordered [list {*}$key $inst]
    incr index
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low: the tie goes, and the last flop drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "scan: chain $chain holds [llength $ordered] flops"
}
close $report
