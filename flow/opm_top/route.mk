# The stages from the clock tree on add their settings here, so that the floorplan and the
# placement, which read config.mk alone, do not run again for them.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# The margin flow is on by default; this line holds only where the stock flow is run on its own.
export MARGIN_FLOW ?= on

# CLOCK TREE
# One buffer size in LVT keeps the trunk short and even. The partitions' clock pins carry their
# insertion delay in their views, and the tree builder balances the strip's registers against it.
# The skew bound is the sign-off window on port registers.
export CTS_ARGS = -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 30
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Delays (ps at the fast corner) of each partition's clock pin against a BUFx12 alone at the pin;
# see post_cts.tcl.
export TOP_PARTITION_CLOCK_DELAYS = u_monitor_0 5.9 u_monitor_1 7.5 u_monitor_2 3.3 u_monitor_3 2.5 \
  u_monitor_4 8.2 u_monitor_5 4.3 u_monitor_6 8.4 u_monitor_7 2.4
# With MARGIN_FLOW=on the partition's tree clocks its port registers within about 13 ps of its
# mean at every corner (run record margin-1, trial r-10), and these delays centre each copy's
# window as the flat reading of trial r-13 measured them at FF, the corner that binds. A negative
# delay takes the tree buffer off the pin (post_cts.tcl). The registers that capture result_ready
# get tree buffers ahead of them (post_cts.tcl) while they stay within this many ps after the port
# registers' mean at the slow corner, by the step's estimate: sign-off's clock check allows 44.4.
# With a fixed three (r-19, r-20) stepping B's setup read +28.5 ps, but the release run at bc0f31c
# found those registers 80.6 ps after the mean and failed that check.
ifeq ($(MARGIN_FLOW),on)
export TOP_PARTITION_CLOCK_DELAYS = u_monitor_0 6.1 u_monitor_1 4.3 u_monitor_2 3.6 u_monitor_3 16.5 \
  u_monitor_4 10.3 u_monitor_5 -4.9 u_monitor_6 5.0 u_monitor_7 -11.9
export TOP_READY_CLOCK_LIMIT = 30
endif
export TOP_SDC = $(TOP_ROOT)/constraints/opm_top.sdc

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 10
# With MARGIN_FLOW=on the repair after the tree aims setup 40 ps above zero: its estimates read the
# alarm aggregation's adders 10 to 25 ps worse than sign-off does, and release 1.0 signed off with
# +49.9 ps there. constraints.tcl then also builds the result_ready paths for stepping B's budget.
ifeq ($(MARGIN_FLOW),on)
export SETUP_SLACK_MARGIN = 40
endif

# ROUTE
# M8 and M9 carry the supply mesh alone. Repair at global route is skipped: its estimates read
# hold on the tap inputs worse than extraction does, and the 2,839 hold buffers that it added
# there and elsewhere took 60 ps of the tap's stage 1 setup slack at SS.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/constraints.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL
# The SRAMs have no layout, and the partition has none until it is routed.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
PARTITION_GDS ?= $(TOP_ROOT)/build/opm_monitor/final/opm_monitor.gds
ifneq ($(wildcard $(PARTITION_GDS)),)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|opm_monitor
endif
