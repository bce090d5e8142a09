foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name opm_monitor_$corner $::env(VIEWS)/opm_monitor_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/opm_monitor.lef
}
