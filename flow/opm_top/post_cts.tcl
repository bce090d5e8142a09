# SOUTH ROW CLOCK DELAY
# The south row's port registers came out clocked up to 30 ps before the strip's stage-2 registers
# that capture their dump and register outputs, which leaves those paths less hold margin than the
# boundary budget allows at FF. One tree buffer ahead of each listed partition's clock pin moves
# its registers later; their inputs keep over 25 ps of that margin.
foreach partition $::env(TOP_DELAYED_PARTITIONS) {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $partition/core_clk] \
    -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delayed
}

# RESULT_READY CAPTURE CLOCK DELAY
# The tree clocks the registers that capture result_ready about 75 ps before the mean port
# arrival, and stepping B's 445 ps budget leaves that path less than the router's error. One tree
# buffer ahead of their clock pins moves them later; the result outputs have room for it.
source [file join [file dirname [info script]] constraints.tcl]
set ready_captures {}
foreach pin [get_fanout -from [get_ports result_ready] -endpoints_only -flat] {
  set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  dict lappend ready_captures [get_full_name [get_nets -of_objects $clock]] $clock
}
dict for {net clocks} $ready_captures {
  puts "result_ready capture registers on $net: [llength $clocks]"
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $clocks -buffer_name ready_clock_delay \
    -net_name ready_clock_delayed
}

# TIMING REPAIR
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
