# SRAM CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pins. Its input goes onto the
# register tree at the net, on the way up from the leaf buffer nearest the macro, that
# clocks the macro closest to 40 ps ahead of the flops' mean at the fast corner. The 50 ps
# hold of the macro inputs then takes fewer buffers, and read data gains the time.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set early 40.0

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_min_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $early}]

# Leaf buffers of the tree: buffers that drive a flop's clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      dict set leaves [$inst getName] $inst
      break
    }
  }
}

set macros [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]]
set index 0
foreach name $macros {
  set macro [$block findInst $name]
  set box [[$macro findITerm wclk] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set macro_box [$macro getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin {wclk rclk} {
    [$macro findITerm $pin] connect $clock_net
  }
  set input [$buffer findITerm A]
  incr index

  set nearest {}
  set nearest_distance {}
  dict for {leaf inst} $leaves {
    lassign [$inst getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $d < $nearest_distance} {
      set nearest $inst
      set nearest_distance $d
    }
  }

  # Each net on the way up from that leaf is tried, wire to the buffer included.
  set inst $nearest
  set tries [list [[$nearest getFirstOutput] getNet]]
  while 1 {
    set net {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lappend tries $net
    set inst [$driver getInst]
  }
  set chosen {}
  foreach net $tries {
    $input connect $net
    estimate_parasitics -placement
    set miss [expr {abs([get_property [get_pins $name/wclk] arrival_min_rise] - $target)}]
    $input disconnect
    if {$chosen eq {} || $miss < $chosen_miss} {
      set chosen $net
      set chosen_miss $miss
    }
  }
  $input connect $chosen
  dict set ::sram_clock_leaf $name [$nearest getName]
}
estimate_parasitics -placement

foreach name $macros {
  set arrival [get_property [get_pins $name/wclk] arrival_min_rise]
  set buffer [[[[$block findInst $name] findITerm wclk] getNet] getFirstOutput]
  puts [format "clock tree: %s on %s above %s, %.1f ps ahead of the flops' mean %.1f ps" \
    $name [[[[$buffer getInst] findITerm A] getNet] getName] [dict get $::sram_clock_leaf $name] \
    [expr {$mean - $arrival}] $mean]
}

# TIMING REPAIR
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
set macro_inputs {}
foreach entry $::sram_clock_pins {
  lappend macro_inputs [lindex $entry 0]/*
}
catch {report_checks -path_delay min -to [get_pins $macro_inputs] -group_path_count 3 -digits 1}
report_design_area
