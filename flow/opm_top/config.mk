export DESIGN_NAME = opm_top
export DESIGN_NICKNAME = opm_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/opm_top
PARTITION_VIEWS ?= $(TOP_ROOT)/build/opm_monitor/views

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(TOP_ROOT)/build/opm_top/synth/opm_top.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(TOP_ROOT)/constraints/opm_top.sdc

# LIBRARIES
# The partitions are hardened blocks, each with its abstract and a view for each corner.
export ASAP7_USE_VT = LVT RVT
# The partitions are tapped with the RVT tap, and the well check counts one tap master.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export CORNER = WC
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/opm_monitor.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/opm_monitor_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/opm_monitor_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/opm_monitor_fast.lib

# FLOORPLAN
# The die is sized from the partition's abstract: a 48 um south strip, two rows of four
# partitions with channels of 12 um at most, 12 um at the west and east edges, 4 um at the north.
TOP_OUTLINE := $(shell tclsh $(TOP_ROOT)/scripts/top_outline.tcl $(ADDITIONAL_LEFS) 48 12 12 4)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(DIE_AREA)
export TOP_COLUMN_PITCH = $(word 5,$(TOP_OUTLINE))
export TOP_ROW_PITCH = $(word 6,$(TOP_OUTLINE))
export TOP_SOUTH_ROW = $(word 7,$(TOP_OUTLINE))
export TOP_WEST_MARGIN = $(word 8,$(TOP_OUTLINE))
export TOP_PIN_ORDER = $(TOP_FLOW)/pins_a.csv
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export TOP_BUMP_PITCH = 40

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PLACE_DENSITY = 0.55
ifeq ($(MARGIN_FLOW),on)
# With MARGIN_FLOW=on the stock repair step after placement gets the barred cells and keeps the
# port buffers (pre_place_repair.tcl).
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/pre_place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/post_place_repair.tcl
# Stepping B's result_ready path ended 3.5 to 7.6 ps above zero at sign-off on trials r-5 and r-6
# (run record margin-1), its result outputs close behind: the result slice moves towards B's pins
# at the west end, where stepping A's result paths have room (regions.tcl).
export TOP_RESULT_SLICE = 0.40
endif

# SPARE CELLS
# Fourteen clusters go among the registers of the register decode, the alarm aggregation and the
# result stream, which a metal-only change is most likely to touch. Eighteen more lie on six
# columns along the three horizontal channels.
export SPARE_CLUSTERS = 32
export SPARE_NEAR_UNITS = u_top_regs u_alarm_aggregate u_result_stream
export SPARE_NEAR_CLUSTERS = 14
export SPARE_GRID = 6 channels
export SPARE_CLOCK_PORT = core_clk
