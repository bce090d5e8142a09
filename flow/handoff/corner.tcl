# LIBRARIES AND LAYOUT
# One corner a session, so that each view takes its own corner's delays.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# PARASITICS
# The timer takes the extraction through the written file.
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

# TIMING MODEL
if {[info exists ::env(MODEL)]} {
  read_spef $::env(SPEF)

  # The port budgets count from the mean clock arrival, which the SDC reads from the built tree
  # only with this flag set.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(LIBRARY) $::env(MODEL)
}
