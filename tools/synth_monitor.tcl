lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# RVT comes first: it gives the units, the flops and the tie cells. The macro comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# CELLS
# Every flop must have a scan twin with the same output, so only DFFHQN stays (it becomes SDFH
# after the floorplan). The clock gates stand in the RTL and are not inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# REGISTERS
# The sign-off comparison with the RTL pairs registers by name, so none is merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The units stay apart so that every cell name begins with its unit's instance.
set_keep_hierarchy {bin_lane lms_adapt bank_crossbar bank_update dump_control estimator monitor_regs}
read_rtl -top opm_monitor {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/opm_monitor.v
