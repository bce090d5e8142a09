# LIBRARIES
# One corner a session, as sign-off times it.
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# NETLISTS AND PARASITICS
# Each level's netlist and SPEF come from its own sign-off run. Every copy of the partition gets
# the partition's SPEF under its own instance path.
read_verilog $::env(FLAT_PARTITION)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design opm_top

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == opm_monitor"] {get_full_name $cell}]]
if {[llength $partitions] != 8} { error "[llength $partitions] partition copies, not 8: $partitions" }

read_spef $::env(FLAT_TOP)/parasitics/$corner.spef
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION)/parasitics/$corner.spef
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# SLACK
set reports $::env(FLAT_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $reports/hold_$corner.rpt

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat %s: worst setup %.1f ps, worst hold %.1f ps" $corner $worst_setup $worst_hold]

# WORST PATHS
proc list_paths {label paths} {
  foreach path $paths {
    puts [format "flat %s: %s %.1f ps from %s to %s" $::corner $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
list_paths setup [lrange [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2]
list_paths hold [lrange [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2]

# PATHS ACROSS THE PARTITION BOUNDARY
# Into and out of every copy, through its data ports.
set faults {}
foreach direction {input output} {
  set boundary {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/* -filter "direction == $direction"] {
      if {![get_property $pin is_clock]} { lappend boundary $pin }
    }
  }
  foreach {side check} {max setup min hold} {
    set label "$check [dict get {input into output {out of}} $direction] partitions"
    report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap} -digits 1 > $reports/${check}_${direction}_$corner.rpt
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { lappend faults "no $label path" }
    list_paths $label [lrange $paths 0 2]
  }
}

if {$worst_setup < 0} { lappend faults [format "setup slack %.1f ps" $worst_setup] }
if {$worst_hold < 0} { lappend faults [format "hold slack %.1f ps" $worst_hold] }
foreach fault $faults { puts "FAIL: flat $corner: $fault" }
puts "flat timing $corner: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
if {[llength $faults]} { exit 1 }
