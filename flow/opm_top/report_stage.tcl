# CORNER AND PARASITICS
# One corner a session, as sign-off times it.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TOP_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R}VT_${tag}_nldm_2*.lib*] { read_liberty $lib }
read_liberty $::env(PARTITION_VIEWS)/opm_monitor_$corner.lib
read_db $::env(TOP_DB)
source $platform/setRC.tcl
if {$::env(TOP_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set stage $::env(TOP_STAGE)
file mkdir $::env(TOP_REPORTS)
set prefix $::env(TOP_REPORTS)/${stage}_$corner

# SLACK
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
puts "$stage $corner:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# CLOCK ARRIVALS AT THE PORT REGISTERS
# Registers that a port reaches, or that reach a port, partitions aside. The sign-off window is
# 30 ps about each clock's mean.
proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || [get_property $cell ref_name] eq "opm_monitor"} { return {} }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] { return $clock_pin }
  return {}
}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|apb_clk|scan_en)$}]
set clock_pins {}
foreach name $inputs {
  foreach pin [get_fanout -from [get_ports $name] -endpoints_only] { lappend clock_pins {*}[clock_pin_of $pin] }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] { lappend clock_pins {*}[clock_pin_of $pin] }
}
set arrivals {}
foreach pin [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
  set clocks [get_property [get_pins $pin] clocks]
  if {[llength $clocks] != 1} continue
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  dict lappend arrivals [get_full_name $clocks] [list $arrival $pin]
}
dict for {clock entries} $arrivals {
  set values [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sorted [lsort -real -index 0 $entries]
  puts [format "%s %s: %s port registers %d, mean arrival %.1f ps, earliest %+.1f (%s), latest %+.1f (%s)" \
    $stage $corner $clock [llength $values] $mean [expr {[lindex $sorted 0 0] - $mean}] [lindex $sorted 0 1] \
    [expr {[lindex $sorted end 0] - $mean}] [lindex $sorted end 1]]
}

# PARTITION CLOCK PINS
set partition_arrivals {}
foreach pin [get_pins u_monitor_*/core_clk] {
  lappend partition_arrivals [format "%.1f" [get_property $pin arrival_max_rise]]
}
puts "$stage $corner: partition clock pins at $partition_arrivals ps"
report_clock_skew -digits 1
report_clock_latency -digits 1 > ${prefix}_latency.rpt
