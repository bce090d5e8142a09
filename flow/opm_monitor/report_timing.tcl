foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# WORST PATHS BY UNIT
# A unit is the first level of the start point's name. Each endpoint counts once, at its worst
# path, and those within 50 ps of failing are counted as near.
set worst {}
set near {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set unit [lindex [split $start .] 0]
  if {![string match *.* $start]} {
    set unit "(ports and top)"
  }
  if {$slack < 50} {
    dict incr near $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $end]
  }
}
puts "worst setup slack by unit of the start point (endpoints within 50 ps, worst path)"
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $entry slack start end
  set count [expr {[dict exists $near $unit] ? [dict get $near $unit] : 0}]
  puts [format "  %-18s %6d %7.1f ps  %s -> %s" $unit $count $slack $start $end]
}

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
