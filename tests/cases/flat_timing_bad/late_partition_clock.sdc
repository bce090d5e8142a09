# The wire into u_monitor_3's clock root is given 100 ps, so that partition's whole tree runs late.
# A latency on the partition's clock pin would do the same for an ideal clock, but a propagated
# clock ignores it.
set root [get_pins u_monitor_3/clkbuf_0_core_clk/A]
set feed [get_pins -of_objects [get_nets -of_objects [get_pins u_monitor_3/core_clk]] -filter "direction == output"]
set_assigned_delay -net -from $feed -to $root 100
