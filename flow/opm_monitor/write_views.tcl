foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The port budgets and the model count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
write_timing_model -library_name opm_monitor_$corner $::env(VIEWS)/opm_monitor_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/opm_monitor_all_layers.lef
}
