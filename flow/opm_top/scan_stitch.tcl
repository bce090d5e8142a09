# SCAN CHAINS
# Chains 0 to 31 run through the partitions as the RTL connects them. The top's own flops form
# chains 32 to 34 (core clock, cut into three by x) and chain 35 (APB clock), so that no chain
# crosses domains. Each chain snakes along bands of 2.16 um, alternating east and west.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 2.16]

# The port behind a clock pin, through clock gates and buffers.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set domains {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} { error "scan: [$inst getName] is clocked from '$root'" }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set count [llength $core_flops]
set chains {}
for {set part 0} {$part < 3} {incr part} {
  lappend chains [expr {32 + $part}] [lrange $core_flops [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]]
}
lappend chains 35 [dict get $domains apb_clk]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {chain flops} $chains {
  set ordered [lmap flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

  # A synchronizer's first stage never ends a chain, because the tester would read its
  # metastable value: the last other flop moves to the end.
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    if {[string first {sync_stage[0]} [string map {\\ {}} [[lindex $ordered $index] getName]]] < 0} break
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties the port low: the tie goes once no other port shares it, and the last flop
  # drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
  puts "scan: chain $chain holds [llength $ordered] flops"
}
close $report
