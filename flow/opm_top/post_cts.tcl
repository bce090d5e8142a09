# SOUTH ROW CLOCK DELAY
# The south row's port registers came out clocked up to 30 ps before the strip's stage-2 registers
# that capture their dump and register outputs, which leaves those paths less hold margin than the
# boundary budget allows at FF. One tree buffer ahead of each listed partition's clock pin moves
# its registers later; their inputs keep over 25 ps of that margin.
foreach partition $::env(TOP_DELAYED_PARTITIONS) {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $partition/core_clk] \
    -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delayed
}

# TIMING REPAIR
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
