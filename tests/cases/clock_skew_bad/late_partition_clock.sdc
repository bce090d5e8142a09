# u_monitor_5's clock is given 50 ps on the wire from its pin to every cell that the pin feeds
# inside the copy, so every register in that copy is clocked late against the strip. A latency
# on the partition's clock pin would be ignored, because the clock is propagated. The loads are
# found by query: the copy's tree has no single root buffer.
set pin [get_pins u_monitor_5/core_clk]
set feed [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set roots [get_pins -of_objects [get_nets u_monitor_5/core_clk] -filter "direction == input"]
set roots [lsearch -all -inline -not -exact $roots $pin]
if {![llength $feed] || ![llength $roots]} { error "late_partition_clock: no feed or no load of u_monitor_5/core_clk" }
foreach root $roots { set_assigned_delay -net -from $feed -to $root 50 }
