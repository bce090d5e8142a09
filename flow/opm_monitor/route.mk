# The stages from the clock tree on add their settings here, so that the floorplan and the
# placement, which read config.mk alone, do not run again for them.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# CLOCK TREE
# LVT buffers of one size keep the insertion short. The skew bound leaves room under the
# sign-off limit on port registers (5% of the period).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 40
export PRE_CTS_TCL = $(MONITOR_FLOW)/cts.tcl
export POST_CTS_TCL = $(MONITOR_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The margin flow is on by default; this line holds only where the stock flow is run on its own.
export MARGIN_FLOW ?= on
# With MARGIN_FLOW=on, post_cts.tcl moves input registers that the tree clocks more than this (ps)
# after the mean onto a nearer tree net.
export PORT_CLOCK_TOLERANCE = 6
# A net is taken only if the slow corner's estimate keeps the register within this (ps) of that
# corner's mean; sign-off's port skew limit is 44.4 ps.
export PORT_CLOCK_SLOW_LIMIT = 35
# A net that takes a register keeps its clock transition at the slow corner within this (ps): over
# r-2 and r-3 the sign-off transition at TT was 0.63 to 0.69 of this estimate, so 75 ps reads
# about 47 to 52 ps there, under sign-off's 60 ps limit.
export PORT_CLOCK_SLEW_LIMIT = 75

# TIMING REPAIR
# Hold inside the partition reads a few ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN = 10

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(MONITOR_FLOW)/constraints.tcl
export MIN_ROUTING_LAYER = M2
