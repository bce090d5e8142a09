# SETUP ECO ON A ROUTED LEVEL
# The repair after the tree reads the alarm aggregation's adders 10 to 25 ps worse than sign-off
# does, and its margin reaches them unevenly from one layout to the next. This step times the
# routed level at SS alone, on extracted wires, against the SDC's own budgets, and sizes cells
# (no buffers added or taken out, no logic rebuilt) on the paths under SETUP_ECO_MARGIN (ps).
# Only the sized cells are legalized, and only their nets are routed again (eco_steps.tcl). Hold
# is read by sign-off at FF; sizing up only shortens paths.
source [file join [file dirname [info script]] eco_steps.tcl]
set router_tcl [expr {[info exists ::env(SETUP_ECO_ROUTER_TCL)] ? $::env(SETUP_ECO_ROUTER_TCL) : ""}]
eco::read_level $::env(SETUP_ECO_LIBS) $::env(SETUP_ECO_DB) $::env(SETUP_ECO_DONT_USE) $router_tcl

set ::clock_tree_built 1
read_sdc $::env(SETUP_ECO_SDC)
set_propagated_clock [all_clocks]
eco::extract $::env(SETUP_ECO_RULES)
puts "setup eco: routed"
report_worst_slack -max -digits 1

set start_cells [eco::open_changes $::env(SETUP_ECO_LAYERS)]
repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -skip_cell_moves
lassign [eco::close_changes $start_cells] added resized
puts "setup eco: $resized cells resized, $added added"

eco::route $::env(SETUP_ECO_LAYERS) $::env(SETUP_ECO_REPORTS)/setup_route_drc.rpt $::env(SETUP_ECO_RULES)
puts "setup eco: rerouted"
report_worst_slack -max -digits 1
eco::finish $::env(SETUP_ECO_FILL_CELLS) $::env(SETUP_ECO_DB)
