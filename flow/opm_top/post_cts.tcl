# PARTITION CLOCK DELAYS
# Inside a partition, the registers behind its output ports and those behind its tap inputs spread
# over about 30 ps of its own tree. A boundary path keeps its hold margin only while the capture
# comes no later than the launching flop's clock-to-output less the hold uncertainty, so each copy
# has a narrow window for its clock: late enough for the strip registers that capture its outputs,
# early enough for those that launch its inputs. Each partition gets a delay ahead of its clock
# pin: a tree buffer at the pin and a front chain ahead of it, chosen to come nearest the listed
# delay. The listed delays centre each copy's window as the flat reading of both levels measured
# it (run record top-5-skew).
set block [ord::get_db_block]
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $name"
  }
  return $arrival
}

# A front chain goes beside the tree buffer, between it and the net that fed it, its last cell
# nearest the tree buffer, 2 um apart. Each net gets a name of its own: nets named as their
# driving cells read as open in sign-off's parasitics check.
proc add_front {partition masters} {
  set block [ord::get_db_block]
  set delay [$block findInst ${partition}_clock_delay]
  set input [$delay findITerm A]
  set feed [$input getNet]
  lassign [$delay getLocation] x y
  set index 0
  foreach master_name [lreverse $masters] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set front [odb::dbInst_create $block $master ${partition}_clock_front_$index]
    set x [expr {$x - [$master getWidth] - [ord::microns_to_dbu 2.0]}]
    $front setLocation $x $y
    $front setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${partition}_clock_fronted_$index]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$front findITerm Y] connect $net
    [$front findITerm A] connect $feed
    set input [$front findITerm A]
    incr index
  }
}

proc remove_front {partition count} {
  set block [ord::get_db_block]
  set first [$block findInst ${partition}_clock_front_[expr {$count - 1}]]
  set feed [[$first findITerm A] getNet]
  set input [[$block findInst ${partition}_clock_delay] findITerm A]
  $input disconnect
  $input connect $feed
  for {set index 0} {$index < $count} {incr index} {
    set front [$block findInst ${partition}_clock_front_$index]
    set net [[$front findITerm Y] getNet]
    odb::dbInst_destroy $front
    odb::dbNet_destroy $net
  }
}

# The tree buffer's size and the front chain set the delay together, in steps of a few ps. The
# delay is read at the partition's pin at the fast corner, against the BUFx12 alone.
set pin_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set fronts {
  {} {INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L} BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
}
# With MARGIN_FLOW=on the delays asked reach about 31 ps: chains of two and three BUFx12 join.
if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on"} {
  lappend fronts {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L} {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
foreach {partition target} $::env(TOP_PARTITION_CLOCK_DELAYS) {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $partition/core_clk] \
    -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delayed
  set delay [get_full_name [get_cells ${partition}_clock_delay*]]
  if {[llength $delay] != 1} { error "$partition: [llength $delay] tree buffers at its pin" }
  set delay [$block findInst $delay]
  $delay rename ${partition}_clock_delay
  estimate_parasitics -placement
  set base [pin_arrival $partition/core_clk]
  set best [list BUFx12_ASAP7_75t_L {}]
  set best_added 0.0
  foreach pin_master $pin_masters {
    $delay swapMaster [[ord::get_db] findMaster $pin_master]
    foreach chain $fronts {
      if {[llength $chain]} { add_front $partition $chain }
      estimate_parasitics -placement
      set added [expr {[pin_arrival $partition/core_clk] - $base}]
      if {[llength $chain]} { remove_front $partition [llength $chain] }
      if {abs($added - $target) < abs($best_added - $target)} {
        set best [list $pin_master $chain]
        set best_added $added
      }
    }
  }
  lassign $best pin_master chain
  $delay swapMaster [[ord::get_db] findMaster $pin_master]
  if {[llength $chain]} { add_front $partition $chain }
  # With MARGIN_FLOW=on a copy may ask for a clock earlier than any tree buffer at its pin gives
  # (a negative delay): the buffer then goes if that comes nearer, and the pin hangs on the net
  # that fed it.
  if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on" && ![llength $chain] && $target < $best_added} {
    set clock_iterm [[$block findInst $partition] findITerm core_clk]
    set feed [[$delay findITerm A] getNet]
    set delayed [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $feed
    estimate_parasitics -placement
    set added [expr {[pin_arrival $partition/core_clk] - $base}]
    if {abs($added - $target) < abs($best_added - $target)} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      set pin_master "no buffer"
      set best_added $added
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $delayed
    }
  }
  puts [format "partition clock delay: %s, %s at the pin, front %s: %+.1f ps for %+.1f ps" $partition \
    $pin_master [expr {[llength $chain] ? [join $chain " + "] : "none"}] $best_added $target]
}
estimate_parasitics -placement

# RESULT_READY CAPTURE CLOCK DELAY
# The tree clocks the registers that capture result_ready about 75 ps before the mean port
# arrival, and stepping B's 445 ps budget leaves that path less than the router's error. One tree
# buffer ahead of their clock pins moves them later; the result outputs have room for it.
source [file join [file dirname [info script]] constraints.tcl]
set ready_captures {}
foreach pin [get_fanout -from [get_ports result_ready] -endpoints_only -flat] {
  set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  dict lappend ready_captures [get_full_name [get_nets -of_objects $clock]] $clock
}
# TOP_READY_CLOCK_BUFFERS, where given, sets how many such buffers stand in a chain (default one).
set ready_buffers 1
if {[info exists ::env(TOP_READY_CLOCK_BUFFERS)]} { set ready_buffers $::env(TOP_READY_CLOCK_BUFFERS) }
dict for {net clocks} $ready_captures {
  puts "result_ready capture registers on $net: [llength $clocks], $ready_buffers clock buffers ahead"
  set loads $clocks
  for {set count 0} {$count < $ready_buffers} {incr count} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -buffer_name ready_clock_delay \
      -net_name ready_clock_delayed
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
}

# TIMING REPAIR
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
report_design_area
