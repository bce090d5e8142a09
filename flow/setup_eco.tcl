# SETUP ECO ON A ROUTED LEVEL
# The repair after the tree reads the alarm aggregation's adders 10 to 25 ps worse than sign-off
# does, and its margin reaches them unevenly from one layout to the next. This step times the
# routed level at SS alone, on extracted wires, against the SDC's own budgets, and sizes cells
# (no buffers added or taken out, no logic rebuilt) on the paths under SETUP_ECO_MARGIN (ps).
# Only the sized cells are legalized, and only their nets are routed again. Hold is read by
# sign-off at FF; sizing up only shortens paths.
foreach lib $::env(SETUP_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(SETUP_ECO_DB)
set block [ord::get_db_block]
foreach pattern $::env(SETUP_ECO_DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} { set_dont_use $cells }
}
if {[info exists ::env(SETUP_ECO_ROUTER_TCL)]} {
  source $::env(SETUP_ECO_ROUTER_TCL)
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(SETUP_ECO_RULES)
}

set ::clock_tree_built 1
read_sdc $::env(SETUP_ECO_SDC)
set_propagated_clock [all_clocks]
extract
puts "setup eco: routed"
report_worst_slack -max -digits 1

set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [cell_state $inst]
  }
}
remove_fillers
set_routing_layers -signal $::env(SETUP_ECO_LAYERS)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -skip_cell_moves

set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "setup eco: $resized cells resized, $added added"

lassign [split $::env(SETUP_ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(SETUP_ECO_REPORTS)/setup_route_drc.rpt
extract
puts "setup eco: rerouted"
report_worst_slack -max -digits 1

filler_placement $::env(SETUP_ECO_FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(SETUP_ECO_DB)
