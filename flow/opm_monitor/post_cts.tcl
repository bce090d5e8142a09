# SRAM CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pins. Its input goes onto the
# register tree at the net, on the way up from the leaf buffer nearest the macro, that
# clocks the macro closest to 40 ps ahead of the flops' mean at the fast corner. The 50 ps
# hold of the macro inputs then takes fewer buffers, and read data gains the time.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set early 40.0

# Mean clock arrival of all registers: arrival_min_rise reads the fast corner, arrival_max_rise
# the slow one.
proc register_mean {property} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set mean [register_mean arrival_min_rise]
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

# SRAM CLOCK FEED (MARGIN_FLOW=on)
# Each macro's buffer was tried on its own; together they all took the tree's first net, by wires
# of 78 to 128 um, and that load made the registers below it late: with those wires cut, the input
# registers' clocks at FF went from -9.9..+26.1 ps about the mean to -4.6..+2.7 ps, and the mean
# came 11 ps earlier (run record margin-1, release 1.1's tree). One BUFx12 at that net's driver
# fed them all in trial r-8, and its long wires then clocked the macros 13 to 18 ps after the mean.
# So the macros' buffers go in groups by side of the partition: the net chosen feeds one BUFx12 at
# its driver, which drives a BUFx12 at the middle of each group, which drives the group's buffers.
if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on"} {
  set groups {}
  set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  foreach name $macros {
    set buffer_inst [[[[[$block findInst $name] findITerm wclk] getNet] getFirstOutput] getInst]
    set chosen_net [[$buffer_inst findITerm A] getNet]
    lassign [$buffer_inst getLocation] bx by
    dict lappend groups [list [$chosen_net getName] [expr {$bx < $middle ? "west" : "east"}]] $buffer_inst
  }
  set feeds {}
  dict for {key buffers} $groups {
    lassign $key net_name side
    set sx 0
    set sy 0
    foreach buffer_inst $buffers {
      lassign [$buffer_inst getLocation] bx by
      incr sx $bx
      incr sy $by
    }
    set n [llength $buffers]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap b $buffers {get_pins [$b getName]/A}] \
      -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
      -buffer_name sram_clock_group_$side -net_name sram_clock_grouped_$side
    set group_buffer [$block findInst [get_full_name [get_cells sram_clock_group_${side}*]]]
    [[$group_buffer findITerm Y] getNet] setSigType CLOCK
    dict lappend feeds $net_name $group_buffer
  }
  dict for {net_name group_buffers} $feeds {
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap b $group_buffers {get_pins [$b getName]/A}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock_feed \
      -net_name sram_clock_fed
    puts "clock tree: SRAM clock feed on $net_name for [llength $group_buffers] groups of macros"
  }
  foreach inst [$block getInsts] {
    if {[string match sram_clock_fe* [$inst getName]]} { [[$inst findITerm Y] getNet] setSigType CLOCK }
  }
  estimate_parasitics -placement
}

foreach name $macros {
  set arrival [get_property [get_pins $name/wclk] arrival_min_rise]
  set buffer [[[[$block findInst $name] findITerm wclk] getNet] getFirstOutput]
  puts [format "clock tree: %s on %s above %s, %.1f ps ahead of the flops' mean %.1f ps" \
    $name [[[[$buffer getInst] findITerm A] getNet] getName] [dict get $::sram_clock_leaf $name] \
    [expr {$mean - $arrival}] $mean]
}

# INPUT REGISTER CLOCKS
# With MARGIN_FLOW=on: the tree builder clocks some of the registers behind the inputs up to
# 45 ps after the mean clock arrival of all registers, from which the input budgets count, and
# each such register needs that much more hold delay on its input path at this level and a later
# partition clock at the top. Each input register clocked more than PORT_CLOCK_TOLERANCE (ps)
# after the mean moves its clock pin onto the tree net, among the leaf nets within 25 um and the
# nets above its own leaf, whose arrival comes nearest the mean. Early input registers, and the
# output registers, stay: they give setup only, which the outputs need. The timing repair below
# then sees the new clocks.
# The arrivals above are the fast corner's. A net higher up the tree saves a leaf buffer, which
# at the slow corner is worth about twice as much: a register moved up by the fast corner's
# reading alone was clocked 72 ps before the mean at SS at sign-off, over its port skew limit
# (run record margin-1, release run r-1). So a net is taken only if the slow corner's estimate
# also stays within PORT_CLOCK_SLOW_LIMIT (ps) of the slow corner's mean.
if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on"} {
  set tolerance $::env(PORT_CLOCK_TOLERANCE)
  set slow_limit $::env(PORT_CLOCK_SLOW_LIMIT)
  set slow_mean [register_mean arrival_max_rise]
  # A net that takes a register must keep its clock transition within PORT_CLOCK_SLEW_LIMIT (ps)
  # at the slow corner, or the tree's worst as built if that is higher. A leaf net that took a
  # dozen moved registers gave them 100 ps here, and sign-off 62.7 ps at TT against its 60 ps limit
  # (run record margin-1, trial r-2); the tree's worst of 52.4 ps here read 36.3 ps at TT (r-3).
  set slew_cap $::env(PORT_CLOCK_SLEW_LIMIT)
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $slew_cap} { set slew_cap $slew }
  }
  proc net_clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
  }
  set refused 0
  set reach [ord::microns_to_dbu 25.0]
  proc register_clock {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} { return {} }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] { return $clock_pin }
    return {}
  }
  set port_clocks {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk scan_en}} continue
    foreach pin [get_fanout -from $port -endpoints_only] { lappend port_clocks {*}[register_clock $pin] }
  }
  set port_clocks [lsort -unique $port_clocks]
  # Arrival at each leaf buffer's output, and the gate or port that each leaf's branch of buffers
  # starts from: a register moves only within its own branch's gating.
  proc branch_root {inst} {
    while 1 {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} { return "" }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return [$net getName] }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    }
  }
  # Two passes: the second corrects the moves whose estimate missed.
  set moved 0
  set spread_before {}
  foreach pass {1 2} {
    set leaf_arrival {}
    set leaf_slow {}
    set leaf_root {}
    dict for {leaf inst} $leaves {
      dict set leaf_arrival $leaf [get_property [get_pins $leaf/Y] arrival_min_rise]
      dict set leaf_slow $leaf [get_property [get_pins $leaf/Y] arrival_max_rise]
      dict set leaf_root $leaf [branch_root $inst]
    }
    foreach pin $port_clocks {
      set arrival [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      if {$pass == 1} { lappend spread_before $arrival }
      if {$arrival - $mean <= $tolerance} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set own_root [branch_root [$driver getInst]]
      set driver_pin [get_pins [[$driver getInst] getName]/Y]
      set wire [expr {$arrival - [get_property $driver_pin arrival_min_rise]}]
      set slow_wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
      lassign [$inst getLocation] x y
      # Candidates: {estimated arrival, net, estimated arrival at the slow corner}
      set candidates {}
      dict for {leaf leaf_inst} $leaves {
        if {[dict get $leaf_root $leaf] ne $own_root} continue
        lassign [$leaf_inst getLocation] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $reach} continue
        lappend candidates [list [expr {[dict get $leaf_arrival $leaf] + $wire}] [[$leaf_inst getFirstOutput] getNet] \
          [expr {[dict get $leaf_slow $leaf] + $slow_wire}]]
      }
      set up [$driver getInst]
      while 1 {
        set input [$up findITerm A]
        if {$input eq "NULL"} break
        set up_net [$input getNet]
        if {$up_net eq "NULL"} break
        set up_pin [get_pins [$up getName]/A]
        lappend candidates [list [expr {[get_property $up_pin arrival_min_rise] + $wire}] $up_net \
          [expr {[get_property $up_pin arrival_max_rise] + $slow_wire}]]
        set up_driver [$up_net getFirstOutput]
        if {$up_driver eq "NULL" || ![string match BUF* [[[$up_driver getInst] getMaster] getName]]} break
        set up [$up_driver getInst]
      }
      # The nets in order of their estimate's distance from the mean: the first that the slow
      # corner allows and whose clock transition stays within the tree's is taken.
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate estimate candidate_net slow_estimate
        if {abs($slow_estimate - $slow_mean) > $slow_limit} continue
        if {abs($estimate - $mean) > abs($arrival - $mean) - $tolerance} continue
        lappend ranked [list [expr {abs($estimate - $mean)}] $candidate_net]
      }
      foreach candidate [lsort -real -index 0 $ranked] {
        set candidate_net [lindex $candidate 1]
        $iterm disconnect
        $iterm connect $candidate_net
        estimate_parasitics -placement
        if {[net_clock_slew $candidate_net] <= $slew_cap} {
          incr moved
          break
        }
        $iterm disconnect
        $iterm connect $net
        incr refused
      }
    }
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  set spread_after {}
  set slow_after {}
  foreach pin $port_clocks {
    set arrival [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend spread_after $arrival }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend slow_after [expr {$arrival - $slow_mean}] }
  }
  set slow_after [lsort -real $slow_after]
  puts [format "input register clocks at the slow corner: %+.1f..%+.1f ps about the mean %.1f ps; %d moves refused for a clock transition over %.1f ps" \
    [lindex $slow_after 0] [lindex $slow_after end] $slow_mean $refused $slew_cap]
  set spread_before [lsort -real $spread_before]
  set spread_after [lsort -real $spread_after]
  puts [format "input register clocks: %d of %d moved; from %+.1f..%+.1f to %+.1f..%+.1f ps about the mean %.1f ps" \
    $moved [llength $port_clocks] [expr {[lindex $spread_before 0] - $mean}] [expr {[lindex $spread_before end] - $mean}] \
    [expr {[lindex $spread_after 0] - $mean}] [expr {[lindex $spread_after end] - $mean}] $mean]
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
