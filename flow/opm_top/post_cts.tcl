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

# With MARGIN_FLOW=on the chain is measured instead. Sign-off's clock check holds every register on
# a port path within 5% of the period (44.4 ps) of those registers' mean arrival, at every corner,
# and where the tree puts the capture registers changes from layout to layout: 37 ps before the
# mean with two buffers on one (run record margin-1, r-14), 81 ps after it with three on another
# (r-20), which failed that check. TOP_READY_CLOCK_LIMIT (ps) is then the latest that a capture
# register may come after the mean at the slow corner, by this step's estimate: buffers go in one
# at a time while the latest capture stays under it, and the last one comes out again if it went
# over.
proc port_register_clocks {} {
  # Data inputs only: the clocks, the resets (timed by set_max_delay alone) and the scan ports,
  # which sign-off holds by case analysis, are left out.
  set sources {}
  foreach clock [all_clocks] { lappend sources {*}[get_full_name [get_property $clock sources]] }
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources || [string match *rst_n $name] || [string match scan_* $name]} continue
    set port
  }]
  set outputs [lmap port [all_outputs] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach cell [get_cells -quiet -of_objects $pin] { dict set registers [get_full_name $cell] 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    foreach cell [get_cells -quiet -of_objects $pin] { dict set registers [get_full_name $cell] 1 }
  }
  set clocks {}
  foreach name [dict keys $registers] {
    set cell [get_cells $name]
    if {[get_property $cell is_macro]} continue
    lappend clocks {*}[get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
  }
  return $clocks
}
proc slow_clock_offsets {port_clocks pins} {
  estimate_parasitics -placement
  set sinks {}
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] { dict set sinks [get_full_name $pin] $time }
  set times [lmap pin $port_clocks { if {![dict exists $sinks $pin]} continue; dict get $sinks $pin }]
  if {![llength $times]} { error "no port register has a clock arrival at the slow corner" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest -1e9
  foreach pin $pins {
    if {![dict exists $sinks $pin]} { error "no clock arrival at $pin at the slow corner" }
    set latest [expr {max($latest, [dict get $sinks $pin] - $mean)}]
  }
  return [list [llength $times] $latest]
}
proc remove_ready_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set feed [[$buffer findITerm A] getNet]
  set delayed [[$buffer findITerm Y] getNet]
  foreach iterm [$delayed getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}
set ready_limit ""
if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on" && [info exists ::env(TOP_READY_CLOCK_LIMIT)]} {
  set ready_limit $::env(TOP_READY_CLOCK_LIMIT)
  set port_clocks [port_register_clocks]
}
set ready_index 0
dict for {net clocks} $ready_captures {
  set names [lmap clock [concat {*}$clocks] { get_full_name $clock }]
  set loads $clocks
  if {$ready_limit eq ""} {
    puts "result_ready capture registers on $net: [llength $clocks], $ready_buffers clock buffers ahead"
    for {set count 0} {$count < $ready_buffers} {incr count} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -buffer_name ready_clock_delay \
        -net_name ready_clock_delayed
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
      set loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
    continue
  }
  lassign [slow_clock_offsets $port_clocks $names] count latest
  set start $latest
  set added 0
  while {$latest < $ready_limit} {
    set buffer ready_clock_delay_$ready_index
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -buffer_name $buffer \
      -net_name ready_clock_delayed_$ready_index
    incr ready_index
    set inserted [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
    lassign [slow_clock_offsets $port_clocks $names] count next
    if {$next > $ready_limit} {
      remove_ready_buffer $inserted
      break
    }
    set latest $next
    set loads [get_pins $inserted/A]
    incr added
  }
  lassign [slow_clock_offsets $port_clocks $names] count latest
  puts [format "result_ready capture registers on %s: %d, %d clock buffers ahead; latest %+.1f ps after the mean of %d port registers at the slow corner (%+.1f before, limit %+.1f)" \
    $net [llength $clocks] $added $latest $count $start $ready_limit]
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
