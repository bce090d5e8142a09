# ROUTER SETTINGS
# Settings of the router's own come with the make include.
if {[info exists ::env(TOP_ROUTER_TCL)]} {
  source $::env(TOP_ROUTER_TCL)
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC is read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The flow leaves scan_en free so that shift paths get hold repair too. Sign-off holds it in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# STEPPING B'S TAP BUDGET
# Stepping B's ECO gives the tap inputs 485 ps outside, against stepping A's 400. The flow builds
# the tap paths for the larger budget from the start, so that the ECO need not repair them.
set_input_delay {*}[at_mean_arrival core_clk] -max 485 [get_ports {tap_valid[*] tap_data[*]}]

# STEPPING B'S RESULT STREAM BUDGETS
# Stepping B's ECO gives result_ready and the result outputs 445 ps outside, against stepping A's
# 355, and rebuilds only the wires and port buffers to the moved pins. With MARGIN_FLOW=on the
# flow builds the logic behind result_ready for B's budget from the start. The repair aims 40 ps
# above zero everywhere (route.mk), so that budget is set 40 ps below B's: together they come to
# B's 445 ps. The result outputs keep stepping A's budget: built for B's, they got repeaters
# towards A's pins that B's ECO took out again (run record margin-1, trials r-14 and r-16).
if {[info exists ::env(MARGIN_FLOW)] && $::env(MARGIN_FLOW) eq "on"} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 405 [get_ports result_ready]
}
