# CORNERS AND START DATABASE
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_START)

# CELLS BARRED
# ECO_DONT_USE, where given, bars from repair the cells that stepping A's flow bars and every
# register master. Without it the ECO added weak and hold cells (INVxp33, HB1xp67) that stepping
# A's flow never uses. The register masters are barred because the clock tree is frozen: no
# register may be resized, so repair closes the result outputs with buffers and the sizes and
# places of combinational cells.
if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
}
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# ROUTER SETTINGS
# Settings of the router's own come with the make include, as in stepping A's flow.
if {[info exists ::env(TOP_ROUTER_TCL)]} {
  source $::env(TOP_ROUTER_TCL)
}
set_routing_layers -signal M2-M7

# CONSTRAINTS
# Stepping B's SDC on the built tree. As in stepping A's flow, scan_en stays free so that shift
# paths keep their hold repair; sign-off holds it by case analysis in each mode.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# THE FROZEN CLOCK TREE
# Every cell on a clock net (the tree's buffers, inverters and gates and the sinks that they
# clock) and every register stays as in stepping A: same master, place and orientation. Repair
# never sizes or buffers a clock net; the register masters are barred above, and the legalizer
# moves only new and resized cells, so none of these can change. The set is taken here and
# checked again before the database is written: the ECO fails if any of them changed.
proc clock_tree_cells {} {
  set cells {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  foreach cell [all_registers -cells] {
    dict set cells [[sta::sta_to_db_inst $cell] getName] 1
  }
  return [dict keys $cells]
}
set frozen_cells [clock_tree_cells]
if {![llength $frozen_cells]} { error "eco: no clock net and no register found" }
set frozen_start {}
foreach name $frozen_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no database instance for clock-tree cell $name" }
  dict set frozen_start $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [llength $frozen_cells] clock-tree cells and registers frozen"

set result_input [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set tap_inputs [get_ports {tap_valid[*] tap_data[*]}]

# ECO_OUTPUT_MARGIN (ps), where given, tightens the result outputs' budget by that much for the
# ECO's repairs; the SDC's own budget is set back before the SDC is written. The own flat timing
# check counts an output's budget from a partition register that the tree clocks some 48 ps
# before the reference that sign-off takes, so an output that sign-off passes with +49.0 ps read
# +0.6 ps there (run record margin-1, release run r-23). On trial only (r-24): unset by default.
set result_budget ""
if {[info exists ::env(ECO_OUTPUT_MARGIN)] && $::env(ECO_OUTPUT_MARGIN) ne ""} {
  set sdc_file [open $::env(ECO_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp {set_output_delay \{\*\}\$core -max ([0-9.]+) \$result_outputs} $sdc_text -> result_budget]} {
    error "eco: no result output budget found in $::env(ECO_SDC)"
  }
  set_output_delay {*}$::core -max [expr {$result_budget + $::env(ECO_OUTPUT_MARGIN)}] $result_outputs
  puts "eco: result outputs repaired against [expr {$result_budget + $::env(ECO_OUTPUT_MARGIN)}] ps"
}

proc worst {corner side args} {
  set paths [find_timing_paths -corner $corner -path_delay $side -sort_by_slack {*}$args]
  if {![llength $paths]} { error "no path $args at $corner" }
  return [get_property [lindex $paths 0] slack]
}

proc report_stream {stage} {
  set file $::reports/$stage.rpt
  set summary {}
  foreach corner {slow fast} side {max min} {
    report_checks -corner $corner -path_delay $side -from $::result_input -group_path_count 3 \
      -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $file
    report_checks -corner $corner -path_delay $side -to $::result_outputs -group_path_count 3 \
      -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $file
    report_checks -corner $corner -path_delay $side -from $::tap_inputs -group_path_count 3 \
      -endpoint_path_count 1 -digits 1 >> $file
    set check [dict get {max setup min hold} $side]
    set design [worst $corner $side]
    puts [format "eco %s: %s %s: result_ready %.1f ps, result outputs %.1f ps, tap %.1f ps, design %.1f ps" \
      $stage $corner $check [worst $corner $side -from $::result_input] [worst $corner $side -to $::result_outputs] \
      [worst $corner $side -from $::tap_inputs] $design]
    dict set summary $check $design
  }
  return $summary
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Unchanged cells are locked while new and resized ones are legalized, so that only those move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route {round} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::reports/route_drc_$round.rpt
  extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX_RULES)
}

# STEPPING A WITH STEPPING B'S BUDGETS
extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX_RULES)
report_stream start

set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [cell_state $inst]
  }
}
remove_fillers

# RESULT PINS TO THE WEST END
# The pin-order file gives every pin's place, and only the result bus moves. Its port buffers and
# the buffer trees behind them were placed for the east end, so they go, and repair builds them
# again along the new routes.
proc port_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} { continue }
    if {$direction eq "input" && [$iterm isInputSignal]} {
      lappend found [$inst getName]
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} { lappend found {*}[port_buffers [$next getNet] input] }
      }
    } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
      lappend found [$inst getName]
      foreach next [$inst getITerms] {
        if {[$next isInputSignal]} { lappend found {*}[port_buffers [$next getNet] output] }
      }
    }
  }
  return $found
}

global_route -start_incremental
set moved 0
set buffers {}
set order [open $::env(ECO_PINS)]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string match "port,*" $line]} { continue }
  lassign [split $line ,] port edge layer x y
  if {![string match "result_*" $port]} { continue }
  set bterm [$block findBTerm $port]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend buffers {*}[port_buffers [$bterm getNet] [string tolower [$bterm getIoType]]]
  incr moved
}
close $order
puts "eco: $moved result pins moved, [llength $buffers] port buffers removed"
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# RESULT_READY'S GATES TO ITS REGISTERS
# Stepping A's repair placed some gates of the result_ready load enable between the registers that
# capture it and A's pins, up to 92 um east of the nearest such register. From B's pin at the west
# end the path then runs east past the registers to those gates and back. ECO_GATHER_READY (um),
# where given: each gate between result_ready and those registers that stands farther than this
# from the nearest of them goes to their centre, and legalization finds it a place there.
proc db_inst {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: no database instance for [get_full_name $cell]" }
  return $inst
}
if {[info exists ::env(ECO_GATHER_READY)] && $::env(ECO_GATHER_READY) ne ""} {
  set reach [ord::microns_to_dbu $::env(ECO_GATHER_READY)]
  set captures {}
  foreach pin [get_fanout -from $result_input -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    dict set captures [get_full_name $cell] [db_inst $cell]
  }
  set points [lmap inst [dict values $captures] { $inst getLocation }]
  set cx [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  set gathered {}
  foreach cell [get_fanout -from $result_input -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $captures $name]} continue
    set inst [db_inst $cell]
    lassign [$inst getLocation] x y
    set nearest [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
    }]]
    if {$nearest <= $reach} continue
    $inst setLocation $cx $cy
    lappend gathered [format "%s %.1f um" $name [expr {$nearest / double([$block getDbUnitsPerMicron])}]]
  }
  puts "eco: [llength $gathered] gates of result_ready's logic moved to its registers' centre: [join $gathered {, }]"
}
global_route -end_incremental

# SETUP REPAIR ON GLOBAL ROUTES
# ECO_RESULT_SLEW (ps), where given, limits the transition at the result outputs, so that repair
# rebuilds the long wires to the moved pins with repeaters. Without it an output kept one inverter
# on some 70 fF of wire, 0.54 ns of transition at the pin, and sign-off read that wire 14 ps slower
# than this session did (run record margin-1, trial b-1).
if {[info exists ::env(ECO_RESULT_SLEW)] && $::env(ECO_RESULT_SLEW) ne ""} {
  set_max_transition $::env(ECO_RESULT_SLEW) $result_outputs
}
# ECO_DESIGN_SLEW (ps), where given, limits the transition over the whole design for the ECO's
# repair. The estimates on global routes read the transition on the long wires to the moved pins'
# repeaters low: with the registers frozen, an INVx2, an INVx3 and a buffer of stepping A on such
# wires read 327 to 345 ps in sign-off against its limit of 320 (run record top-b-2-frozen), and
# with 280 ps here every pin passed.
if {[info exists ::env(ECO_DESIGN_SLEW)] && $::env(ECO_DESIGN_SLEW) ne ""} {
  set_max_transition $::env(ECO_DESIGN_SLEW) [current_design]
}
estimate_parasitics -global_routing
report_stream moved
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_size_down

# SIZES TAKEN BACK
# ECO_RESTORE_MARGIN (ps), where given: each cell of stepping A that the repair resized gets its
# old size and place back where the paths through it keep that much setup slack at the slow corner, the
# worst setup and hold slack of the design get no worse, and no pin over its transition or load
# limit is added. Every cell resized counts against the ECO's limit of disturbed cells (run record
# margin-1, trial r-7: 291 of 748).
if {[info exists ::env(ECO_RESTORE_MARGIN)] && $::env(ECO_RESTORE_MARGIN) ne ""} {
  set keep $::env(ECO_RESTORE_MARGIN)
  estimate_parasitics -global_routing
  set setup_floor [worst slow max]
  set hold_floor [worst fast min]
  set slew_floor [sta::max_slew_violation_count]
  set load_floor [sta::max_capacitance_violation_count]
  set tried 0
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] start_master start_location start_orient
    set master [[$inst getMaster] getName]
    if {$master eq $start_master} continue
    incr tried
    set location [$inst getLocation]
    set orient [$inst getOrient]
    replace_cell $name [lindex [get_lib_cells */$start_master] 0]
    $inst setLocation {*}$start_location
    $inst setOrient $start_orient
    set through [find_timing_paths -corner slow -path_delay max -through [get_cells $name]]
    set through_slack [expr {[llength $through] ? [get_property [lindex $through 0] slack] : 1e9}]
    if {$through_slack >= $keep && [worst slow max] >= $setup_floor && [worst fast min] >= $hold_floor
        && [sta::max_slew_violation_count] <= $slew_floor && [sta::max_capacitance_violation_count] <= $load_floor} {
      incr restored
    } else {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      $inst setLocation {*}$location
      $inst setOrient $orient
    }
  }
  puts "eco: $restored of $tried resized cells back to stepping A's size and place"
}
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_stream repaired
route 1
set slack [report_stream routed]

# REPAIR ON EXTRACTED WIRES
# Hold is repaired only here: the global-route estimates read hold on the tap inputs worse than
# extraction does. The margin is zero, so that only paths that the ECO broke are touched, and
# each kind of repair runs only where its check failed: a setup repair where only hold failed
# resized hundreds of cells (run record margin-1, trial p-6).
# ECO_SETUP_AIM (ps), where given, is the setup margin of this round: it runs wherever the routed
# setup slack ends under it. The estimates on global routes read stepping B's result_ready path
# some 40 ps worse than extraction, so repair there gives up short of what the routed path can
# reach; the round on extracted wires took it from +19.5 to +22.8 ps (run record margin-1,
# trial r-19).
set setup_aim 0
set setup_options {}
if {[info exists ::env(ECO_SETUP_AIM)] && $::env(ECO_SETUP_AIM) ne ""} {
  set setup_aim $::env(ECO_SETUP_AIM)
  set setup_options [list -setup_margin $setup_aim]
}
if {[dict get $slack setup] < $setup_aim || [dict get $slack hold] < 0} {
  global_route -start_incremental
  if {[dict get $slack setup] < $setup_aim} {
    repair_timing -setup -skip_pin_swap {*}$setup_options
  }
  if {[dict get $slack hold] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_size_down
  }
  legalize
  global_route -end_incremental
  route 2
  report_stream rerouted
}

# CHANGED CELLS
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    incr changed
  }
}
puts "eco: $added cells added, $changed resized or moved, [llength $buffers] port buffers removed"

# FROZEN CELLS CHECKED
set frozen_changed {}
foreach name [dict keys $frozen_start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend frozen_changed "$name removed"
  } elseif {[dict get $frozen_start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend frozen_changed "$name [dict get $frozen_start $name] -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
foreach name [clock_tree_cells] {
  if {![dict exists $frozen_start $name]} { lappend frozen_changed "$name added" }
}
if {[llength $frozen_changed]} {
  error "eco: [llength $frozen_changed] clock-tree cells or registers changed: [join [lrange $frozen_changed 0 19] {; }]"
}
puts "eco: 0 of [dict size $frozen_start] clock-tree cells and registers changed"

# FILL AND WRITE
if {$result_budget ne ""} {
  set_output_delay {*}$::core -max $result_budget $result_outputs
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_RESULT_DB)
write_sdc $::env(ECO_RESULT_SDC)
