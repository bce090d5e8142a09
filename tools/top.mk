# TOP LEVEL
# The partitions enter as hardened blocks, from the views of the placed partition.
TOP := $(BUILD)/opm_top
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/opm_top.json"))["files"]))')
PARTITION_VIEWS ?= $(MONITOR)/views
TOP_VIEWS := $(addprefix $(PARTITION_VIEWS)/,opm_monitor.lef opm_monitor_slow.lib opm_monitor_fast.lib)
TOP_CPUS ?= 4-7
TOP_PIN := taskset -c $(TOP_CPUS)

TOP_CONFIG := $(abspath flow/opm_top/config.mk)
TOP_RESULTS = $(TOP)/orfs/results/asap7/opm_top/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TOP_ORFS = $(TOP_PIN) $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP)/orfs) \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ENV = PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) TOP_DB=$(abspath $(TOP)/place/opm_top.odb) \
  TOP_REPORTS=$(abspath $(TOP)/reports) TOP_SDC=$(abspath constraints/opm_top.sdc)

.PHONY: top-synth top-pins top-floorplan top-place top-ir top-early

$(shell mkdir -p $(TOP)/stamps)

# SYNTHESIS
define TOP_SYNTH
mkdir -p $(TOP)/synth
TOP_SYNTH_DIR=$(TOP)/synth TOP_THREADS=$(THREADS) TOP_VTS="LVT RVT" TOP_RTL="$(TOP_RTL)" \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) $(TOP_PIN) $(SYNTH) --run-record $(TOP)/synth/run.json \
  tools/synth_top.tcl 2>&1 | tee $(TOP)/synth/synth.log | grep -E "FLOW-04[0-2]|ERROR"
endef

top-synth: $(TOP)/synth/opm_top.v

$(TOP)/stamps/synth: $(TOP_RTL) tools/synth_top.tcl constraints/opm_top.sdc $(TOP_VIEWS) FORCE
	$(file >$@.command,$(TOP_SYNTH))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP)/synth/opm_top.v: $(TOP)/stamps/synth
	$(TOP_SYNTH)

# PIN ORDER
# The pin-order file holds absolute places, so it is made again whenever the die changes.
top-pins:
	tclsh scripts/top_pin_order.tcl $$($(TOP_ORFS) print-DIE_AREA | awk '{print $$4, $$5}') > flow/opm_top/pins_a.csv

# FLOORPLAN
TOP_FLOW_INPUTS := flow/opm_top/config.mk constraints/opm_top.sdc scripts/top_outline.tcl flow/opm_top/write_def.tcl

define TOP_FLOORPLAN
rm -rf $(TOP)/orfs $(TOP)/floorplan
mkdir -p $(TOP_RESULTS) $(TOP)/floorplan
cp $(TOP)/synth/opm_top.v $(TOP_RESULTS)/1_2_yosys.v
cp constraints/opm_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
$(TOP_ORFS) do-1_synth do-floorplan
cp $(TOP_RESULTS)/2_floorplan.odb $(TOP)/floorplan/opm_top.odb
DB=$(TOP)/floorplan/opm_top.odb DEF=$(TOP)/floorplan/opm_top.def $(TOP_PIN) $(PNR) -exit flow/opm_top/write_def.tcl
endef

top-floorplan: $(TOP)/floorplan/opm_top.odb

$(TOP)/stamps/floorplan: $(TOP)/synth/opm_top.v $(TOP_VIEWS) $(TOP_FLOW_INPUTS) flow/opm_top/pins_a.csv \
  flow/opm_top/pins.tcl flow/opm_top/macros.tcl flow/opm_top/pdn.tcl flow/opm_top/scan_swap.tcl FORCE
	$(file >$@.command,$(TOP_FLOORPLAN))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP)/floorplan/opm_top.odb: $(TOP)/stamps/floorplan
	$(TOP_FLOORPLAN)

# PLACEMENT
define TOP_PLACE
rm -rf $(TOP)/place
mkdir -p $(TOP)/place
$(TOP_ORFS) do-place do-3_6_place_repair_timing
cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP)/place/opm_top.odb
cp $(TOP)/orfs/reports/asap7/opm_top/base/scan_chains.txt $(TOP)/orfs/reports/asap7/opm_top/base/spares.csv $(TOP)/place/
DB=$(TOP)/place/opm_top.odb DEF=$(TOP)/place/opm_top.def $(TOP_PIN) $(PNR) -exit flow/opm_top/write_def.tcl
$(TOP_ENV) $(TOP_PIN) $(PNR) -threads $(THREADS) -exit flow/opm_top/report_place.tcl 2>&1 | tee $(TOP)/place/timing.log
endef

top-place: $(TOP)/place/opm_top.def

$(TOP)/stamps/place: $(TOP)/floorplan/opm_top.odb $(TOP_FLOW_INPUTS) flow/opm_top/regions.tcl \
  flow/opm_top/post_global_place.tcl flow/spare_cells.tcl flow/opm_top/scan_stitch.tcl flow/opm_top/report_place.tcl \
  flow/opm_top/pre_place_repair.tcl flow/opm_top/post_place_repair.tcl FORCE
	$(file >$@.command,$(TOP_PLACE))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP)/place/opm_top.def: $(TOP)/stamps/place
	$(TOP_PLACE)

# STATIC IR DROP
# The bump sources that the run finds on the M9 straps are written for sign-off as well. Each
# partition counts 90 mW until its own power run gives a figure: its placed netlist at TT with the
# default activity, its eight SRAMs at 3 mW each.
top-ir: $(TOP)/place/opm_top.def
	$(TOP_ENV) TOP_PARTITION_MW=90 TOP_SOURCES=flow/opm_top/bumps.toml \
	  TOP_BUMP_PITCH=$$($(TOP_ORFS) print-TOP_BUMP_PITCH | awk '{print $$2}') \
	  $(TOP_PIN) $(PNR) -threads $(THREADS) -exit flow/opm_top/ir.tcl 2>&1 | tee $(TOP)/place/ir.log

# EARLY SIGN-OFF
top-early: $(TOP)/place/opm_top.def
	$(SIGNOFF) run signoff/opm_top.toml --early $< --out $(BUILD)/signoff/top_early

# CLOCK TREE, ROUTE AND FINAL
# These stages read route.mk, which adds their settings to config.mk. Each starts from the
# database that the stage before saved, so a change reruns only the stages from it on.
TOP_BACKEND_ORFS = $(TOP_PIN) $(ORFS) DESIGN_CONFIG=$(abspath flow/opm_top/route.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) TOP_ROUTER_TCL=$(abspath tools/top_router.tcl) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_LOGS = $(TOP)/orfs/logs/asap7/opm_top/base
TOP_BACKEND_INPUTS := $(TOP_FLOW_INPUTS) flow/opm_top/route.mk flow/opm_top/constraints.tcl tools/top_router.tcl
TOP_FLOW_LIST = $(shell $(TOP_BACKEND_ORFS) print-$(1) | sed 's/^$(1): //')
# With MARGIN_FLOW=on (see monitor.mk) the top's repair after the tree aims setup 40 ps above
# zero and builds the result stream for stepping B's budgets (flow/opm_top/route.mk and
# constraints.tcl), and a hold ECO runs after routing. Its layers, the inputs whose hold buffer
# chains it trims down to TOP_HOLD_ECO_TRIM_KEEP (ps) of hold slack at FF, and the hold slack
# (ps, at FF) to which it pads the ends that miss it. Stepping B's ECO takes the result stream's
# port buffers out, hold buffers with them, so that padding reaches none of B's paths; those
# buffers count among B's removed cells.
TOP_HOLD_ECO_LAYERS := M2-M7
TOP_HOLD_ECO_MARGIN := 10
TOP_HOLD_ECO_TRIM_INPUTS := tap_valid[*] tap_data[*]
TOP_HOLD_ECO_TRIM_KEEP := 14
# After it, a setup ECO at SS sizes cells on the paths under this slack (ps).
TOP_SETUP_ECO_MARGIN := 60
ifeq ($(MARGIN_FLOW),on)
TOP_HOLD_ECO_FILES := flow/hold_eco.tcl flow/setup_eco.tcl flow/eco_steps.tcl
TOP_BACKEND_ORFS += MARGIN_FLOW=on
define TOP_HOLD_ECO_STEP
HOLD_ECO_DB=$(TOP)/route/opm_top.odb HOLD_ECO_SDC=constraints/opm_top.sdc HOLD_ECO_REPORTS=$(TOP)/route/hold_eco \
  HOLD_ECO_LIBS='$(call TOP_FLOW_LIST,FAST_LIB_FILES)' HOLD_ECO_RULES='$(call TOP_FLOW_LIST,RCX_RULES)' \
  HOLD_ECO_FILL_CELLS='$(call TOP_FLOW_LIST,FILL_CELLS)' HOLD_ECO_DONT_USE='$(TOP_DONT_USE)' \
  HOLD_ECO_LAYERS=$(TOP_HOLD_ECO_LAYERS) HOLD_ECO_MARGIN=$(TOP_HOLD_ECO_MARGIN) \
  HOLD_ECO_TRIM_INPUTS='$(TOP_HOLD_ECO_TRIM_INPUTS)' HOLD_ECO_TRIM_KEEP=$(TOP_HOLD_ECO_TRIM_KEEP) \
  HOLD_ECO_INPUTS='$(TOP_HOLD_ECO_TRIM_INPUTS) result_ready' \
  HOLD_ECO_ROUTER_TCL=tools/top_router.tcl $(TOP_PIN) $(PNR) -threads $(THREADS) -exit flow/hold_eco.tcl 2>&1 \
  | tee $(TOP)/route/hold_eco.log
SETUP_ECO_DB=$(TOP)/route/opm_top.odb SETUP_ECO_SDC=constraints/opm_top.sdc SETUP_ECO_REPORTS=$(TOP)/route/hold_eco \
  SETUP_ECO_LIBS='$(call TOP_FLOW_LIST,SLOW_LIB_FILES)' SETUP_ECO_RULES='$(call TOP_FLOW_LIST,RCX_RULES)' \
  SETUP_ECO_FILL_CELLS='$(call TOP_FLOW_LIST,FILL_CELLS)' SETUP_ECO_DONT_USE='$(TOP_DONT_USE)' \
  SETUP_ECO_LAYERS=$(TOP_HOLD_ECO_LAYERS) SETUP_ECO_MARGIN=$(TOP_SETUP_ECO_MARGIN) \
  SETUP_ECO_ROUTER_TCL=tools/top_router.tcl $(TOP_PIN) $(PNR) -threads $(THREADS) -exit flow/setup_eco.tcl 2>&1 \
  | tee $(TOP)/route/setup_eco.log
endef
endif
PARTITION_GDS := $(wildcard $(MONITOR)/final/opm_monitor.gds)

.PHONY: top-cts top-route top-final

# Slack, and clock arrivals at the port registers and partition pins, one corner a session.
TOP_STAGE_REPORT = for corner in slow fast; do \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) TOP_DB=$(abspath $(TOP)/$(1)/opm_top.odb) TOP_SDC=$(abspath constraints/opm_top.sdc) \
  TOP_CORNER=$$corner TOP_PARASITICS=$(2) TOP_STAGE=$(1) TOP_REPORTS=$(abspath $(TOP)/reports) \
  $(TOP_PIN) $(PNR) -threads $(THREADS) -exit flow/opm_top/report_stage.tcl 2>&1 | tee $(TOP)/$(1)/timing_$$corner.log; done

define TOP_CTS
rm -rf $(TOP)/cts
mkdir -p $(TOP)/cts $(TOP_RESULTS)
cp $(TOP)/place/opm_top.odb $(TOP_RESULTS)/3_place.odb
cp constraints/opm_top.sdc $(TOP_RESULTS)/3_place.sdc
$(TOP_BACKEND_ORFS) do-cts
cp $(TOP_RESULTS)/4_cts.odb $(TOP)/cts/opm_top.odb
cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/cts/opm_top.sdc
cp $(TOP_LOGS)/4_1_cts.log $(TOP)/cts/
$(call TOP_STAGE_REPORT,cts,estimated)
endef

top-cts: $(TOP)/cts/opm_top.odb

$(TOP)/stamps/cts: $(TOP)/place/opm_top.def $(TOP_VIEWS) $(TOP_BACKEND_INPUTS) \
  flow/opm_top/cts.tcl flow/opm_top/post_cts.tcl flow/opm_top/report_stage.tcl FORCE
	$(file >$@.command,$(TOP_CTS))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP)/cts/opm_top.odb: $(TOP)/stamps/cts
	$(TOP_CTS)

define TOP_ROUTE
rm -rf $(TOP)/route
mkdir -p $(TOP)/route
cp $(TOP)/cts/opm_top.odb $(TOP_RESULTS)/4_cts.odb
cp $(TOP)/cts/opm_top.sdc $(TOP_RESULTS)/4_cts.sdc
$(TOP_BACKEND_ORFS) do-route
cp $(TOP_RESULTS)/5_route.odb $(TOP)/route/opm_top.odb
cp $(TOP_RESULTS)/5_route.sdc $(TOP)/route/opm_top.sdc
cp $(TOP_LOGS)/5_1_grt.log $(TOP_LOGS)/5_2_route.log $(TOP)/route/
$(TOP_HOLD_ECO_STEP)
$(call TOP_STAGE_REPORT,route,extracted)
endef

top-route: $(TOP)/route/opm_top.odb

$(TOP)/stamps/route: $(TOP)/cts/opm_top.odb $(TOP_BACKEND_INPUTS) flow/opm_top/report_stage.tcl $(TOP_HOLD_ECO_FILES) FORCE
	$(file >$@.command,$(TOP_ROUTE))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP)/route/opm_top.odb: $(TOP)/stamps/route
	$(TOP_ROUTE)

# Final copies of a stepping ($(1) its build folder, $(2) its flow results, $(3) its flow logs)
define TOP_FINAL_COPY
cp $(2)/6_final.odb $(1)/final/opm_top.odb
cp $(2)/6_final.def $(1)/final/opm_top.def
cp $(2)/6_final.gds $(1)/final/opm_top.gds
cp $(3)/6_report.log $(1)/final/
endef

# The partition's layout is merged into the GDS once it exists.
define TOP_FINAL
rm -rf $(TOP)/final
mkdir -p $(TOP)/final
cp $(TOP)/route/opm_top.odb $(TOP_RESULTS)/5_route.odb
cp $(TOP)/route/opm_top.sdc $(TOP_RESULTS)/5_route.sdc
$(TOP_BACKEND_ORFS) PARTITION_GDS=$(abspath $(PARTITION_GDS)) do-finish do-gds
$(call TOP_FINAL_COPY,$(TOP),$(TOP_RESULTS),$(TOP_LOGS))
endef

top-final: $(TOP)/final/opm_top.def

$(TOP)/stamps/final: $(TOP)/route/opm_top.odb $(TOP_BACKEND_INPUTS) flow/opm_top/final.tcl $(PARTITION_GDS) FORCE
	$(file >$@.command,$(TOP_FINAL))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(TOP)/final/opm_top.def: $(TOP)/stamps/final
	$(TOP_FINAL)
