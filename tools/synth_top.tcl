set out_dir $::env(TOP_SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(PARTITION_VIEWS)
file mkdir $out_dir
set_thread_count $::env(TOP_THREADS)

# LIBRARIES
# Slow corner only. The first Vt gives the units and the flops; the partition comes last.
foreach vt $::env(TOP_VTS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $views/opm_monitor_slow.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $views/opm_monitor.lef

# CELLS
# Every flop must have a scan twin with the same output, so only DFFHQN stays. The clock gates
# stand in the RTL and are not inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# REGISTERS
# The sign-off comparison with the RTL pairs registers by name, so none is merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The partition is a hardened block, timed by its own view.
read_rtl -top opm_top -blackbox opm_monitor {*}$::env(TOP_RTL)
read_sdc -read_dir /opt/signoff constraints/opm_top.sdc

synthesize -effort high

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/opm_top.v
