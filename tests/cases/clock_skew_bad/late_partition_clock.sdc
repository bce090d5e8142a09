# u_monitor_5's clock root is given 50 ps on the wire from its pin, so every register in that copy
# is clocked late against the strip. A latency on the partition's clock pin would be ignored,
# because the clock is propagated.
set root [get_pins u_monitor_5/clkbuf_0_core_clk/A]
set feed [get_pins -of_objects [get_nets -of_objects [get_pins u_monitor_5/core_clk]] -filter "direction == output"]
set_assigned_delay -net -from $feed -to $root 50
