SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
MONITOR := $(BUILD)/opm_monitor
MONITOR_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/opm_monitor.json"))["files"]))')
STAMP := scripts/stamp.sh
$(shell mkdir -p $(MONITOR)/stamps)

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include eco/b1.mk

.PHONY: ci monitor-synth monitor-equivalence monitor-equivalence-placed monitor-floorplan monitor-place monitor-views \
  monitor-early check-floorplan check-floorplan-bad check-remove-ports-bad FORCE

# Continuous integration: every step runs, and the summary counts them.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	SIGNOFF_CHECKS=$(SIGNOFF_CHECKS) scripts/ci.sh

# Each stage reruns when the content of its inputs or its command changes: the stamp
# beside it is rewritten only then.

# MONITOR SYNTHESIS
monitor-synth: $(MONITOR)/synth/opm_monitor.v

$(MONITOR)/stamps/synth: $(MONITOR_RTL) tools/synth_monitor.tcl constraints/opm_monitor.sdc \
  scripts/count_cells.py FORCE
	$(file >$@.command,$(MONITOR_SYNTH))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/synth/opm_monitor.v: $(MONITOR)/stamps/synth
	$(MONITOR_SYNTH)

# MONITOR FLOORPLAN
MONITOR_FLOW_INPUTS := flow/opm_monitor/config.mk constraints/opm_monitor.sdc \
  flow/opm_monitor/check_macros.tcl flow/opm_monitor/check_supply.tcl flow/opm_monitor/write_def.tcl

monitor-floorplan: $(MONITOR)/floorplan/opm_monitor.odb

$(MONITOR)/stamps/floorplan: $(MONITOR)/synth/opm_monitor.v $(MONITOR_FLOW_INPUTS) \
  flow/opm_monitor/floorplan.tcl flow/opm_monitor/scan_swap.tcl flow/opm_monitor/pdn.tcl FORCE
	$(file >$@.command,$(MONITOR_FLOORPLAN))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/floorplan/opm_monitor.odb: $(MONITOR)/stamps/floorplan
	$(MONITOR_FLOORPLAN)

# MONITOR PLACEMENT
monitor-place: $(MONITOR)/place/opm_monitor.def

$(MONITOR)/stamps/place: $(MONITOR)/floorplan/opm_monitor.odb $(MONITOR_FLOW_INPUTS) \
  flow/opm_monitor/post_global_place.tcl flow/spare_cells.tcl flow/opm_monitor/scan_stitch.tcl \
  flow/opm_monitor/release_channels.tcl flow/opm_monitor/check_constraints.tcl flow/opm_monitor/report_timing.tcl FORCE
	$(file >$@.command,$(MONITOR_PLACE))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/place/opm_monitor.def: $(MONITOR)/stamps/place
	$(MONITOR_PLACE)

# MONITOR VIEWS
monitor-views: $(MONITOR)/views/opm_monitor.lef

$(MONITOR)/stamps/views: $(MONITOR)/final/opm_monitor.def constraints/opm_monitor.sdc \
  flow/opm_monitor/write_views.tcl scripts/abstract_supply_pins.py FORCE
	$(file >$@.command,$(MONITOR_VIEWS))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/views/opm_monitor.lef: $(MONITOR)/stamps/views
	$(MONITOR_VIEWS)

# MONITOR CHECKS
monitor-early: $(MONITOR)/place/opm_monitor.def
	$(MONITOR_EARLY)

check-floorplan: $(MONITOR)/place/opm_monitor.def
	python3 scripts/check_floorplan.py --def $< --config flow/opm_monitor/config.mk --lef $(MONITOR_LEFS)

# The check must fail on the bad case, and name each fault planted in it.
BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-bad:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/opm_monitor.def \
	  --config $(BAD_FLOORPLAN)/config.mk --lef $(MONITOR_LEFS) > $(BUILD)/check_floorplan_bad.log
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_floorplan_bad.log; done < $(BAD_FLOORPLAN)/expected.txt

# The bad netlist declares its scan outputs as inputs. The port removal must refuse it and
# write no copy.
BAD_PORTS := tests/cases/remove_ports_bad
check-remove-ports-bad:
	rm -rf $(BUILD)/remove_ports_bad
	mkdir -p $(BUILD)/remove_ports_bad
	! python3 scripts/remove_ports.py $(addprefix --port ,$(MONITOR_SCAN_OUTPUTS)) $(BAD_PORTS)/opm_monitor.v \
	  $(BUILD)/remove_ports_bad/opm_monitor.v 2> $(BUILD)/remove_ports_bad/remove_ports.log
	test ! -e $(BUILD)/remove_ports_bad/opm_monitor.v
	while read -r fault; do grep -qF "$$fault" $(BUILD)/remove_ports_bad/remove_ports.log; done < $(BAD_PORTS)/expected.txt

FORCE:

# SIGN-OFF
# Every level from a clean checkout to GDS, the ECOs of steppings B and B1 included, then the
# sign-off command on each level and our own checks. The partition signs off first, because the
# tops' levels check reads its report; the three tops then run side by side, B1's starting
# SIGNOFF_STAGGER seconds after the others: three top runs started together needed more than the
# 47 GB of the machine about 20 minutes in (run r-20, where the kernel ended two of them). Every
# run goes on after a failure, and the target fails at the end if any did. --record renews
# runs/signoff.csv.
.PHONY: signoff signoff-monitor signoff-top signoff-top-b signoff-top-b1 signoff-top-b1-staggered
.PHONY: own-checks own-checks-b
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?= --record
SIGNOFF_STAGGER ?= 1800
# The tops are built in a make of their own, which finds the partition's GDS to merge.
signoff:
	$(MAKE) monitor-final monitor-views
	$(MAKE) top-final top-b
	status=0; \
	$(MAKE) top-b1 top-b1-synth || status=1; \
	$(MAKE) signoff-monitor || status=1; \
	$(MAKE) -k -j 3 signoff-top signoff-top-b signoff-top-b1-staggered SIGNOFF_JOBS=5 || status=1; \
	$(MAKE) -k own-checks own-checks-b own-checks-b1 || status=1; \
	exit $$status

signoff-monitor: monitor-final monitor-views
	$(SIGNOFF) run signoff/opm_monitor.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: top-final
	$(SIGNOFF) run signoff/opm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The frozen table's except list is written again from the ECO's layout first, so that a rebuilt
# stepping A or B never meets a list of an older build.
signoff-top-b: top-b top-b-except
	$(SIGNOFF) run signoff/opm_top_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-b1: top-b1 top-b1-synth
	$(SIGNOFF) run signoff/opm_top_b1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-b1-staggered: top-b1 top-b1-synth
	sleep $(SIGNOFF_STAGGER)
	$(SIGNOFF) run signoff/opm_top_b1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

own-checks: monitor-final top-final
	$(MAKE) check-floorplan check-floorplan-bad check-remove-ports-bad monitor-equivalence-placed \
	  check-scan-monitor check-scan-monitor-bad check-scan-top check-scan-top-bad check-reset-x check-reset-x-bad \
	  check-vt-share check-vt-share-bad top-ir check-flat-timing check-flat-timing-bad check-clock-skew check-clock-skew-bad \
	  check-top-floorplan check-top-floorplan-bad top-equivalence top-equivalence-bad \
	  check-spares-monitor check-spares-top check-spares-bad

# The SLVT share of each level, and of the whole block with its eight partitions.
.PHONY: check-vt-share check-vt-share-bad
check-vt-share: monitor-final top-final
	python3 scripts/vt_share.py --copies $(MONITOR)/final/opm_monitor.def=8 --copies $(BUILD)/opm_top/final/opm_top.def=1

check-vt-share-bad:
	! python3 scripts/vt_share.py --copies tests/cases/vt_share_bad/block.def=1

# The top's layout against its floorplan and the pin order of stepping A.
.PHONY: check-top-floorplan check-top-floorplan-bad
TOP_FLOORPLAN_CHECK = python3 scripts/check_top_floorplan.py --pins flow/opm_top/pins_a.csv \
  --lef $(PARTITION_VIEWS)/opm_monitor.lef $(MONITOR_LEFS)

check-top-floorplan: top-final
	$(TOP_FLOORPLAN_CHECK) --def $(TOP)/final/opm_top.def

# The bad copy has tap_data[85] and tap_data[92] swapped, u_monitor_2 4 um east of its column, only
# eleven spare clusters near the control registers, and cluster 25 without its buf_1.
BAD_TOP_FLOORPLAN := tests/cases/top_floorplan_bad
check-top-floorplan-bad:
	mkdir -p $(BUILD)
	! $(TOP_FLOORPLAN_CHECK) --def $(BAD_TOP_FLOORPLAN)/opm_top.def > $(BUILD)/check_top_floorplan_bad.log
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_top_floorplan_bad.log; done < $(BAD_TOP_FLOORPLAN)/expected.txt

# SPARE CELLS
# Each level's spares after routing, against the list written where they were inserted. Stepping
# B keeps stepping A's spares, so it is held to A's list.
.PHONY: check-spares-monitor check-spares-top check-spares-top-b check-spares-bad
SPARE_CHECK = python3 scripts/check_spares.py
SPARE_TOP_CHECK = $(SPARE_CHECK) --level opm_top --clock core_clk --spares $(TOP)/place/spares.csv \
  --lef $(MONITOR_LEFS) $(PARTITION_VIEWS)/opm_monitor.lef

check-spares-monitor: monitor-final
	$(SPARE_CHECK) --level opm_monitor --config flow/opm_monitor/config.mk --lef $(MONITOR_LEFS) \
	  --def $(MONITOR)/final/opm_monitor.def --spares $(MONITOR)/place/spares.csv

check-spares-top: top-final
	$(SPARE_TOP_CHECK) --def $(TOP)/final/opm_top.def

check-spares-top-b: top-b
	$(SPARE_TOP_CHECK) --def $(BUILD)/opm_top_b/final/opm_top.def

# The bad case has a spare moved, one on another master, a spare flop behind a clock gate, one
# out of its chain and one in two chains, a gate input left untied and cluster 39 missing.
BAD_SPARES := tests/cases/spares_bad
check-spares-bad:
	mkdir -p $(BUILD)
	! $(SPARE_CHECK) --level opm_monitor --config $(BAD_SPARES)/config.mk --lef $(MONITOR_LEFS) \
	  --def $(BAD_SPARES)/opm_monitor.def --spares $(BAD_SPARES)/spares.csv > $(BUILD)/check_spares_bad.log
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_spares_bad.log; done < $(BAD_SPARES)/expected.txt

# STEPPING B
# Its pin order against stepping A's layout, and the count of instances that the ECO disturbed.
.PHONY: check-top-b-floorplan check-top-b-floorplan-bad check-eco-count check-eco-count-bad
own-checks-b: top-b
	$(MAKE) check-top-b-floorplan check-top-b-floorplan-bad check-eco-count check-eco-count-bad check-eco-except-bad \
	  top-b-equivalence \
	  check-flat-timing-b check-flat-timing-b-bad check-clock-skew-b check-spares-top-b

TOP_B_FLOORPLAN_CHECK := python3 scripts/check_top_floorplan.py --pins eco/pins_b.csv --stepping b \
  --lef $(PARTITION_VIEWS)/opm_monitor.lef $(MONITOR_LEFS)

check-top-b-floorplan: top-b
	$(TOP_B_FLOORPLAN_CHECK) --reference-def $(TOP)/final/opm_top.def --def $(BUILD)/opm_top_b/final/opm_top.def

# The bad copy is stepping A's bad case with the result pins moved as in stepping B, and
# result_data[10] and [11] swapped, result_data[63] past the free 40 um and tap_data[3] one track off.
BAD_TOP_B_FLOORPLAN := tests/cases/top_b_floorplan_bad
check-top-b-floorplan-bad:
	mkdir -p $(BUILD)
	! $(TOP_B_FLOORPLAN_CHECK) --reference-def $(BAD_TOP_FLOORPLAN)/opm_top.def --def $(BAD_TOP_B_FLOORPLAN)/opm_top.def \
	  > $(BUILD)/check_top_b_floorplan_bad.log
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_top_b_floorplan_bad.log; done < $(BAD_TOP_B_FLOORPLAN)/expected.txt

check-eco-count: top-b
	python3 scripts/eco_count.py --start $(TOP)/final/opm_top.def --final $(BUILD)/opm_top_b/final/opm_top.def \
	  | tee $(BUILD)/opm_top_b/eco_count.txt

# The frozen table's except list: every cell of stepping A that the ECO removed or moved.
.PHONY: top-b-except
top-b-except: top-b
	python3 scripts/eco_count.py --start $(TOP)/final/opm_top.def --final $(BUILD)/opm_top_b/final/opm_top.def \
	  --write-except signoff/opm_top_b_except.toml

# The bad case disturbs 7% of its cells, resizes a register and moves a clock buffer, and moves,
# flips, removes and adds one tap each; the except list that it asks for would hold the clock
# buffer, so none is written.
BAD_ECO_COUNT := tests/cases/eco_count_bad
check-eco-count-bad:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/check_eco_count_bad_except.toml
	! python3 scripts/eco_count.py --start $(BAD_ECO_COUNT)/start.def --final $(BAD_ECO_COUNT)/final.def \
	  --write-except $(BUILD)/check_eco_count_bad_except.toml > $(BUILD)/check_eco_count_bad.log
	test ! -e $(BUILD)/check_eco_count_bad_except.toml
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_eco_count_bad.log; done < $(BAD_ECO_COUNT)/expected.txt

# The except list's generator refuses a list that holds a register or a cell of the clock tree.
# Its bad case is cut from stepping B as its ECO was built up to release 1.1, which resized 68
# registers and moved 30 of them: in the cut, 23 resized and 11 moved.
BAD_ECO_EXCEPT := tests/cases/eco_except_bad
.PHONY: check-eco-except-bad
check-eco-except-bad:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/check_eco_except_bad.toml
	! python3 scripts/eco_count.py --start $(BAD_ECO_EXCEPT)/start.def --final $(BAD_ECO_EXCEPT)/final.def \
	  --write-except $(BUILD)/check_eco_except_bad.toml > $(BUILD)/check_eco_except_bad.log
	test ! -e $(BUILD)/check_eco_except_bad.toml
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_eco_except_bad.log; done < $(BAD_ECO_EXCEPT)/expected.txt

# The base layers of stepping B as handed off: every component's master, status and place, fill
# and taps included. A metal-only stepping is built on exactly this base, so the rebuilt B is
# checked against the committed digest.
TOP_B_BASE_DIGEST := eco/opm_top_b_base.digest
.PHONY: top-b-digest check-top-b-base check-top-b-base-bad
top-b-digest: top-b
	python3 scripts/base_digest.py $(BUILD)/opm_top_b/final/opm_top.def --output $(TOP_B_BASE_DIGEST)

check-top-b-base: top-b
	python3 scripts/base_digest.py $(BUILD)/opm_top_b/final/opm_top.def --check $(TOP_B_BASE_DIGEST)

# The bad copy is ten rows of B with hold10047 one site east, rebuffer1748 on its LVT master and the
# fill cell FILLER_34_4207 removed.
BAD_TOP_B_BASE := tests/cases/top_b_base_bad
check-top-b-base-bad:
	mkdir -p $(BUILD)
	! python3 scripts/base_digest.py $(BAD_TOP_B_BASE)/opm_top.def --check $(BAD_TOP_B_BASE)/base.digest \
	  > $(BUILD)/check_top_b_base_bad.log
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_top_b_base_bad.log; done < $(BAD_TOP_B_BASE)/expected.txt

# STEPPING B1
# Its checks run as stepping B's, on its own layout and sign-off folder. The ECO count holds it to
# a metal-only change: no cell added, removed, resized or moved, fill included, and every spare
# that it lists as taken into use rewired. The partition is stepping B's, unchanged.
.PHONY: own-checks-b1 check-top-b1-floorplan check-eco-count-b1 check-eco-metal-bad check-spares-top-b1 \
  check-flat-timing-b1 check-clock-skew-b1 check-scan-top-b1 check-reset-x-b1
TOP_B1_FINAL := $(BUILD)/opm_top_b1/final/opm_top.def
TOP_B1_USED := $(BUILD)/opm_top_b1/eco/spares_used.csv

own-checks-b1: top-b1
	$(MAKE) check-top-b-base check-top-b-base-bad check-top-b1-floorplan check-eco-count-b1 check-eco-metal-bad \
	  check-splice-def-bad check-compare-layers-bad check-scratch-route-bad check-spares-top-b1 check-flat-timing-b1 check-clock-skew-b1 check-scan-top-b1 check-reset-x-b1

check-top-b1-floorplan: top-b1
	$(TOP_B_FLOORPLAN_CHECK) --reference-def $(TOP)/final/opm_top.def --def $(TOP_B1_FINAL)

check-eco-count-b1: top-b1
	python3 scripts/eco_count.py --start $(BUILD)/opm_top_b/final/opm_top.def --final $(TOP_B1_FINAL) --metal-only \
	  --used $(TOP_B1_USED)
	@echo "opm_monitor: 0 instances changed; stepping B1 merges the partition layout $$(sha256sum $(MONITOR)/final/opm_monitor.gds | cut -c1-16) of stepping B"

# The bad case moves a cell, removes a fill cell and lists a spare as used that kept its tie.
BAD_ECO_METAL := tests/cases/eco_metal_bad
check-eco-metal-bad:
	mkdir -p $(BUILD)
	! python3 scripts/eco_count.py --start $(BAD_ECO_METAL)/start.def --final $(BAD_ECO_METAL)/final.def --metal-only \
	  --used $(BAD_ECO_METAL)/used.csv > $(BUILD)/check_eco_metal_bad.log
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_eco_metal_bad.log; done < $(BAD_ECO_METAL)/expected.txt

# The splice refuses a changed net that the scratch route lost, left unrouted or took up to M5.
# The comparison fails on changed M5, V5, M6 and M7 shapes.
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
BAD_SPLICE := tests/cases/splice_def_bad
BAD_LAYERS := tests/cases/compare_layers_bad
.PHONY: check-splice-def-bad check-compare-layers-bad
check-splice-def-bad:
	mkdir -p $(BUILD)
	! python3 scripts/splice_def.py --patched $(BAD_SPLICE)/patched.def --scratch $(BAD_SPLICE)/scratch.def \
	  --nets $(BAD_SPLICE)/nets.txt --lef $(TECH_LEF) --output $(BUILD)/splice_def_bad.def > $(BUILD)/check_splice_def_bad.log 2>&1
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_splice_def_bad.log; done < $(BAD_SPLICE)/expected.txt

check-compare-layers-bad:
	mkdir -p $(BUILD)
	! python3 scripts/compare_layers.py --lef $(TECH_LEF) --frozen M5,M6,M7,M8,M9,V5,V6,V7,V8,V9 \
	  $(BAD_LAYERS)/before.def $(BAD_LAYERS)/after.def > $(BUILD)/check_compare_layers_bad.log 2>&1
	while read -r fault; do grep -qF "$$fault" $(BUILD)/check_compare_layers_bad.log; done < $(BAD_LAYERS)/expected.txt

check-spares-top-b1: top-b1
	$(SPARE_TOP_CHECK) --def $(TOP_B1_FINAL) --used $(TOP_B1_USED)

check-flat-timing-b1:
	$(MAKE) check-flat-timing FLAT_TOP=$(BUILD)/signoff/opm_top_b1 FLAT_SDC_func=constraints/opm_top_b.sdc \
	  FLAT=$(BUILD)/checks/flat_timing_b1

check-clock-skew-b1:
	$(MAKE) check-clock-skew FLAT_TOP=$(BUILD)/signoff/opm_top_b1 SKEW=$(BUILD)/checks/clock_skew_b1

# Stepping B keeps A's tree, but its ECO reroutes nets beside it.
.PHONY: check-clock-skew-b
check-clock-skew-b:
	$(MAKE) check-clock-skew FLAT_TOP=$(BUILD)/signoff/opm_top_b SKEW=$(BUILD)/checks/clock_skew_b

# The chains are stepping A's, so its chain report serves with stepping B1's routed database.
check-scan-top-b1: top-b1
	mkdir -p $(BUILD)/checks/scan_place_b1
	cp $(BUILD)/opm_top_b1/final/opm_top.odb $(TOP)/place/scan_chains.txt $(BUILD)/checks/scan_place_b1/
	$(MAKE) check-scan-top CHECK_TOP_PLACE=$(BUILD)/checks/scan_place_b1 SCAN_TOP=$(BUILD)/checks/scan_top_b1

check-reset-x-b1: top-b1-source
	$(MAKE) check-reset-x CHECK_TOP_RTL="$(TOP_B1_RTL)" RESET_X=$(BUILD)/checks/reset_x_b1

# Flat timing of stepping B: its own sign-off folder and functional SDC, the same bad cases.
FLAT_B = FLAT_TOP=$(BUILD)/signoff/opm_top_b FLAT_SDC_func=constraints/opm_top_b.sdc FLAT=$(BUILD)/checks/flat_timing_b
.PHONY: check-flat-timing-b check-flat-timing-b-bad
check-flat-timing-b:
	$(MAKE) check-flat-timing $(FLAT_B)

check-flat-timing-b-bad:
	$(MAKE) check-flat-timing-bad $(FLAT_B)

# PICTURES
# OpenROAD leaves the cells and wires out of a picture drawn at under 0.2 um a pixel, so the
# pictures are drawn at that and scaled down.
# The partition is drawn from its own DEF, without its abstract.
PICTURE_CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
PICTURE_LEFS = $(PICTURE_CELL_LEFS) $(PARTITION_VIEWS)/opm_monitor.lef
PICTURE = LEFS='$(or $(3),$(PICTURE_LEFS))' DEF=$(1) IMAGE=$(BUILD)/pictures/$(notdir $(2)) RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
  openroad -gui -exit scripts/layout_picture.tcl > $(BUILD)/pictures/$(basename $(notdir $(2))).log 2>&1 && \
  convert $(BUILD)/pictures/$(notdir $(2)) -resize 755x $(2)

.PHONY: pictures
pictures: monitor-final top-final top-b top-b1
	mkdir -p $(BUILD)/pictures
	$(call PICTURE,$(MONITOR)/final/opm_monitor.def,doc/images/opm_monitor_routed.png,$(PICTURE_CELL_LEFS))
	$(call PICTURE,$(TOP)/final/opm_top.def,doc/images/opm_top_routed.png)
	$(call PICTURE,$(BUILD)/opm_top_b/final/opm_top.def,doc/images/opm_top_b_routed.png)
	$(call PICTURE,$(BUILD)/opm_top_b1/final/opm_top.def,doc/images/opm_top_b1_routed.png)
