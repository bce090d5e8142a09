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
