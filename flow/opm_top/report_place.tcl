set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R}VT_SS_nldm_2*.lib*] { read_liberty $lib }
read_liberty $::env(PARTITION_VIEWS)/opm_monitor_slow.lib
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $::env(TOP_REPORTS)

# SLACK AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 1 -digits 1 > $::env(TOP_REPORTS)/place_groups.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $::env(TOP_REPORTS)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(TOP_REPORTS)/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_REPORTS)/place_electrical.rpt

# LATE PATHS BY UNIT
# Every endpoint within 100 ps of failing counts once, at its worst path. A unit is the first
# level of an instance name; ports, partition pins and the registers of opm_top itself count as
# their own.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} { return port }
  if {[string match u_monitor_* $name]} { return partition }
  if {![string match u_*.* $name]} { return opm_top }
  lindex [split $name .] 0
}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  dict lappend units "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]" \
    [get_property $path slack]
}
puts "endpoints within 100 ps of failing, by unit"
dict for {key slacks} $units {
  puts [format "  %-40s %6d endpoints, worst %7.1f ps" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# PLACES OF THE PORT REGISTERS
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set farthest 0.0
foreach port [get_ports {tap_valid[*] tap_data[*]}] {
  lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] placed pin_x pin_y
  foreach pin [get_fanout -from $port -endpoints_only] {
    lassign [centre_of [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
    set farthest [expr {max($farthest, hypot($x - $pin_x, $y - $pin_y) / $dbu)}]
  }
}
puts [format "tap stage 1: farthest register %.1f um from its pin" $farthest]
set tap_slack [get_property [lindex [find_timing_paths -path_delay max -from [get_ports {tap_valid[*] tap_data[*]}]] 0] slack]
puts [format "tap stage 1: worst setup slack %.1f ps, of which the next stepping takes 85" $tap_slack]

set xs {}
foreach pin [get_fanin -to [get_ports {result_valid result_data[*]}] -startpoints_only] {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} continue
  lappend xs [lindex [centre_of [$block findInst [get_full_name $cell]]] 0]
}
set die_width [[$block getDieArea] dx]
puts [format "result registers: %d, mean x at %.3f of the width" [llength $xs] \
  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($die_width)}]]
foreach {label paths} [list "result_ready in" [find_timing_paths -path_delay max -from [get_ports result_ready]] \
    "result outputs" [find_timing_paths -path_delay max -to [get_ports {result_valid result_data[*]}]]] {
  puts [format "result stream: worst setup slack %.1f ps on %s" [get_property [lindex $paths 0] slack] $label]
}

# SUMMARY
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
