# STEPPING B
# An ECO on stepping A's routed top: the result pins move to the west end of the south edge and
# the paths to them are repaired and routed again. The flow's final report and GDS merge then run
# on the result, in a work folder of its own.
TOP_B := $(BUILD)/opm_top_b
TOP_B_RESULTS = $(TOP_B)/orfs/results/asap7/opm_top/base
TOP_B_LOGS = $(TOP_B)/orfs/logs/asap7/opm_top/base
TOP_B_ORFS = $(TOP_PIN) $(ORFS) DESIGN_CONFIG=$(abspath flow/opm_top/route.mk) WORK_HOME=$(abspath $(TOP_B)/orfs) \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) TOP_ROUTER_TCL=$(abspath tools/top_router.tcl) \
  TOP_SDC=$(abspath constraints/opm_top_b.sdc)
TOP_B_FLOW_LIST = $(shell $(TOP_B_ORFS) print-$(1) | sed 's/^$(1): //')

.PHONY: top-b-pins top-b

# The pin-order file is made from stepping A's.
top-b-pins:
	tclsh eco/pin_order_b.tcl flow/opm_top/pins_a.csv > eco/pins_b.csv

# With MARGIN_FLOW=on the ECO limits the transition at the result outputs to this (ps), so that
# repair puts repeaters on the long wires to the moved pins.
TOP_B_RESULT_SLEW := 150
# With MARGIN_FLOW=on each cell that the ECO's repair resized gets stepping A's size back where the
# paths through it keep this much setup slack (ps) at SS: on trial r-7's A that took B's resized
# cells from 291 to 93 and its disturbed count from 3.40% to 2.95%.
TOP_B_RESTORE_MARGIN := 30
# The ECO's repair is barred from the cells that stepping A's flow bars and from every register
# master, the scan flops included, so that it resizes no register: the clock tree and its sinks
# are frozen.
TOP_B_DONT_USE = $(TOP_DONT_USE) DFF*
# With MARGIN_FLOW=on the ECO's round on extracted wires repairs setup to this margin (ps) wherever
# the routed slack ends under it.
TOP_B_SETUP_AIM := 30
# With MARGIN_FLOW=on the ECO moves each gate of result_ready's logic that stands farther than this
# (um) from the registers that capture it to their centre.
TOP_B_GATHER_READY := 30
# On trial only: the margin (ps) by which the ECO tightens the result outputs' budget for its
# repairs (ECO_OUTPUT_MARGIN). Empty by default, which leaves the ECO's command as signed off.
TOP_B_OUTPUT_MARGIN ?=
# With MARGIN_FLOW=on, the transition limit (ps) over the whole design for the ECO's repair
# (ECO_DESIGN_SLEW), 40 ps under sign-off's 320: with the registers frozen, three of stepping A's
# drivers left on long wires to the result outputs' new repeaters read 327 to 345 ps in sign-off's
# electrical check.
TOP_B_DESIGN_SLEW ?= 280

define TOP_B_ECO
rm -rf $(TOP_B)
mkdir -p $(TOP_B_RESULTS) $(TOP_B)/eco $(TOP_B)/final
$(if $(filter on,$(MARGIN_FLOW)),ECO_RESULT_SLEW=$(TOP_B_RESULT_SLEW) ECO_RESTORE_MARGIN=$(TOP_B_RESTORE_MARGIN) ECO_SETUP_AIM=$(TOP_B_SETUP_AIM) ECO_GATHER_READY=$(TOP_B_GATHER_READY) $(if $(TOP_B_OUTPUT_MARGIN),ECO_OUTPUT_MARGIN=$(TOP_B_OUTPUT_MARGIN) )$(if $(TOP_B_DESIGN_SLEW),ECO_DESIGN_SLEW=$(TOP_B_DESIGN_SLEW) ))ECO_DONT_USE='$(TOP_B_DONT_USE)' ECO_START=$(TOP)/final/opm_top.odb ECO_PINS=eco/pins_b.csv ECO_SDC=constraints/opm_top_b.sdc \
  ECO_SLOW_LIBS='$(call TOP_B_FLOW_LIST,SLOW_LIB_FILES)' ECO_FAST_LIBS='$(call TOP_B_FLOW_LIST,FAST_LIB_FILES)' \
  ECO_FILL_CELLS='$(call TOP_B_FLOW_LIST,FILL_CELLS)' ECO_RCX_RULES='$(call TOP_B_FLOW_LIST,RCX_RULES)' \
  ECO_REPORTS=$(TOP_B)/eco ECO_RESULT_DB=$(TOP_B_RESULTS)/6_1_fill.odb ECO_RESULT_SDC=$(TOP_B_RESULTS)/6_1_fill.sdc \
  TOP_ROUTER_TCL=tools/top_router.tcl $(TOP_PIN) $(PNR) -threads $(THREADS) -exit eco/opm_top_b.tcl 2>&1 | tee $(TOP_B)/eco/eco.log
$(TOP_B_ORFS) PARTITION_GDS=$(abspath $(PARTITION_GDS)) do-6_report do-gds
$(call TOP_FINAL_COPY,$(TOP_B),$(TOP_B_RESULTS),$(TOP_B_LOGS))
endef

top-b: $(TOP_B)/final/opm_top.def

$(TOP)/stamps/top_b: $(TOP)/final/opm_top.def eco/opm_top_b.tcl eco/pins_b.csv constraints/opm_top_b.sdc \
  constraints/opm_top.sdc tools/top_router.tcl $(PARTITION_GDS) FORCE
	$(file >$@.command,$(TOP_B_ECO))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP_B)/final/opm_top.def: $(TOP)/stamps/top_b
	$(TOP_B_ECO)
