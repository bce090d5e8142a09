MONITOR_CONFIG := $(abspath flow/opm_monitor/config.mk)
MONITOR_RESULTS = $(MONITOR)/orfs/results/asap7/opm_monitor/base
MONITOR_REPORTS = $(MONITOR)/orfs/reports/asap7/opm_monitor/base
MONITOR_PLATFORM = $(FLOW_HOME)/platforms/asap7

# The corners' libraries as the flow reads them, the macro last.
MONITOR_CORNER_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(MONITOR_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(MONITOR_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
MONITOR_LEFS = $(MONITOR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(MONITOR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MONITOR_PLATFORM)/lef/fakeregfile_128x64.lef
MONITOR_SLOW_LIBS = $(call MONITOR_CORNER_LIBS,SS)
MONITOR_FAST_LIBS = $(call MONITOR_CORNER_LIBS,FF)
MONITOR_TYPICAL_LIBS = $(call MONITOR_CORNER_LIBS,TT)

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
MONITOR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
MONITOR_ORFS = $(ORFS) DESIGN_CONFIG=$(MONITOR_CONFIG) WORK_HOME=$(abspath $(MONITOR)/orfs) \
  DONT_USE_CELLS='$(MONITOR_DONT_USE)'

# SYNTHESIS
define MONITOR_SYNTH
mkdir -p $(MONITOR)/synth
THREADS=$(THREADS) $(SYNTH) --run-record $(MONITOR)/synth/run.json tools/synth_monitor.tcl \
  $(MONITOR)/synth constraints/opm_monitor.sdc $(MONITOR_RTL) 2>&1 | tee $(MONITOR)/synth/synth.log
python3 scripts/count_cells.py $(MONITOR)/synth/opm_monitor.v | tee $(MONITOR)/synth/units.rpt
endef

# EQUIVALENCE
# The checker wants its inputs one folder below a real working folder, not through a link.
MONITOR_EQUIV_DIR = $(realpath $(BUILD))/opm_monitor/eqcheck
MONITOR_EQUIV_LIBS = $(MONITOR_SLOW_LIBS)
MONITOR_EQUIV_LIST = $(shell printf '%s, ' $(MONITOR_EQUIV_LIBS) | sed 's/, $$//')
define MONITOR_EQUIV
rm -rf $(MONITOR_EQUIV_DIR)
mkdir -p $(MONITOR_EQUIV_DIR)/in
cp -r $(MONITOR)/synth/opm_monitor.v $(MONITOR)/synth/stages $(MONITOR_EQUIV_DIR)/in/
$(SYNTH) ref --top opm_monitor $(addprefix --lib ,$(MONITOR_EQUIV_LIBS)) -o $(MONITOR_EQUIV_DIR)/in/ref.v \
  --findings $(MONITOR_EQUIV_DIR)/in/findings.txt $(MONITOR_RTL)
sed -e 's|@LIBS@|$(MONITOR_EQUIV_LIST)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_monitor.yaml > $(MONITOR_EQUIV_DIR)/job.yaml
cd $(MONITOR_EQUIV_DIR) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log
endef

# FLOORPLAN AND PLACEMENT
# Synthesis gives the netlist, so the flow starts at loading it.
define MONITOR_FLOORPLAN
rm -rf $(MONITOR)/orfs $(MONITOR)/floorplan
mkdir -p $(MONITOR_RESULTS) $(MONITOR)/floorplan
cp $(MONITOR)/synth/opm_monitor.v $(MONITOR_RESULTS)/1_2_yosys.v
cp constraints/opm_monitor.sdc $(MONITOR_RESULTS)/1_2_yosys.sdc
$(MONITOR_ORFS) do-1_synth do-floorplan
cp $(MONITOR_RESULTS)/2_floorplan.odb $(MONITOR)/floorplan/opm_monitor.odb
DB=$(MONITOR)/floorplan/opm_monitor.odb DEF=$(MONITOR)/floorplan/opm_monitor.def $(PNR) -exit flow/opm_monitor/write_def.tcl
endef

define MONITOR_PLACE
rm -rf $(MONITOR)/place
mkdir -p $(MONITOR)/place
$(MONITOR_ORFS) do-place
cp $(MONITOR_RESULTS)/3_place.odb $(MONITOR)/place/opm_monitor.odb
cp $(MONITOR_REPORTS)/scan_chains.txt $(MONITOR_REPORTS)/spares.csv $(MONITOR)/place/
DB=$(MONITOR)/place/opm_monitor.odb DEF=$(MONITOR)/place/opm_monitor.def $(PNR) -exit flow/opm_monitor/write_def.tcl
DB=$(MONITOR)/place/opm_monitor.odb LIBS='$(MONITOR_SLOW_LIBS)' SDC=constraints/opm_monitor.sdc \
  $(PNR) -exit flow/opm_monitor/report_timing.tcl 2>&1 | tee $(MONITOR)/place/timing.log
endef

# VIEWS FOR THE TOP
# From the final database, one session a corner, from the SDC without its driving cells.
define MONITOR_VIEWS
rm -rf $(MONITOR)/views
mkdir -p $(MONITOR)/views
grep -v set_driving_cell constraints/opm_monitor.sdc > $(MONITOR)/views/opm_monitor_views.sdc
DB=$(MONITOR)/final/opm_monitor.odb LIBS='$(MONITOR_SLOW_LIBS)' SDC=$(MONITOR)/views/opm_monitor_views.sdc CORNER=slow \
  VIEWS=$(MONITOR)/views $(PNR) -exit flow/opm_monitor/write_views.tcl 2>&1 | tee $(MONITOR)/views/slow.log
python3 scripts/abstract_supply_pins.py --layer M6 $(MONITOR)/views/opm_monitor_all_layers.lef \
  $(MONITOR)/views/opm_monitor.lef | tee $(MONITOR)/views/supply_pins.log
DB=$(MONITOR)/final/opm_monitor.odb LIBS='$(MONITOR_FAST_LIBS)' SDC=$(MONITOR)/views/opm_monitor_views.sdc CORNER=fast \
  VIEWS=$(MONITOR)/views $(PNR) -exit flow/opm_monitor/write_views.tcl 2>&1 | tee $(MONITOR)/views/fast.log
DB=$(MONITOR)/final/opm_monitor.odb LIBS='$(MONITOR_TYPICAL_LIBS)' SDC=$(MONITOR)/views/opm_monitor_views.sdc CORNER=typical \
  VIEWS=$(MONITOR)/views $(PNR) -exit flow/opm_monitor/write_views.tcl 2>&1 | tee $(MONITOR)/views/typical.log
endef

# EARLY SIGN-OFF
MONITOR_EARLY = $(SIGNOFF) run signoff/opm_monitor.toml --early $(MONITOR)/place/opm_monitor.def --out $(BUILD)/signoff/monitor_early

# EQUIVALENCE OF THE PLACED NETLIST
# The RTL ties scan_out low and the stitched chains drive it, so the port comes off both sides.
# With scan_en held low every scan flop acts as a plain one. no_guess makes the checker stop at a
# cell that the libraries lack instead of dropping it.
MONITOR_SCAN_OUTPUTS := scan_out
MONITOR_EQUIV_PLACED_DIR = $(realpath $(BUILD))/opm_monitor/eqcheck_placed
define MONITOR_EQUIV_PLACED
rm -rf $(MONITOR_EQUIV_PLACED_DIR)
mkdir -p $(MONITOR_EQUIV_PLACED_DIR)/in $(MONITOR_EQUIV_PLACED_DIR)/placed
DB=$(MONITOR)/place/opm_monitor.odb VERILOG=$(MONITOR_EQUIV_PLACED_DIR)/placed/opm_monitor.v \
  $(PNR) -exit flow/opm_monitor/write_netlist.tcl
python3 scripts/remove_ports.py $(addprefix --port ,$(MONITOR_SCAN_OUTPUTS)) \
  $(MONITOR_EQUIV_PLACED_DIR)/placed/opm_monitor.v $(MONITOR_EQUIV_PLACED_DIR)/in/opm_monitor.v
cp -r $(MONITOR)/synth/stages $(MONITOR_EQUIV_PLACED_DIR)/in/
$(SYNTH) ref --top opm_monitor $(addprefix --lib ,$(MONITOR_EQUIV_LIBS)) $(addprefix --remove-port ,$(MONITOR_SCAN_OUTPUTS)) \
  -o $(MONITOR_EQUIV_PLACED_DIR)/in/ref.v --findings $(MONITOR_EQUIV_PLACED_DIR)/in/findings.txt $(MONITOR_RTL)
sed -e 's|@LIBS@|$(MONITOR_EQUIV_LIST)|' -e 's|@THREADS@|$(THREADS)|' -e '$$a constants: {scan_en: 0}' -e '$$a no_guess: true' \
  tools/eqcheck_monitor.yaml > $(MONITOR_EQUIV_PLACED_DIR)/job.yaml
cd $(MONITOR_EQUIV_PLACED_DIR) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log
endef

monitor-equivalence-placed: $(MONITOR)/eqcheck_placed.pass

$(MONITOR)/stamps/eqcheck_placed: $(MONITOR)/place/opm_monitor.def $(MONITOR)/synth/opm_monitor.v $(MONITOR_RTL) \
  flow/opm_monitor/write_netlist.tcl scripts/remove_ports.py tools/eqcheck_monitor.yaml FORCE
	$(file >$@.command,$(MONITOR_EQUIV_PLACED))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/eqcheck_placed.pass: $(MONITOR)/stamps/eqcheck_placed
	$(MONITOR_EQUIV_PLACED)
	touch $@

# CLOCK TREE, ROUTE AND FINAL
# These stages read route.mk, which adds their settings to config.mk. Each starts from the
# database that the stage before saved, so a change reruns only the stages from it on.
MONITOR_BACKEND_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/opm_monitor/route.mk) WORK_HOME=$(abspath $(MONITOR)/orfs) \
  DONT_USE_CELLS='$(MONITOR_DONT_USE)'
MONITOR_LOGS = $(MONITOR)/orfs/logs/asap7/opm_monitor/base
MONITOR_BACKEND_INPUTS := $(MONITOR_FLOW_INPUTS) flow/opm_monitor/route.mk flow/opm_monitor/constraints.tcl
# MARGIN FLOW
# MARGIN_FLOW=on adds the steps that won back release 1.0's margins in trials (run record
# margin-1): here, a hold ECO after routing (flow/hold_eco.tcl) and SLVT cells back to LVT
# (flow/vt_recover.tcl); at the top and in stepping B's ECO, see top.mk and top_b.mk. It is on by
# default (tools.mk).
# The hold ECO's layers, the hold slack (ps, at FF) that it aims for, and the inputs whose minimum
# delay it counts from the reference register's arrival. SLVT cells whose setup slack at SS stays
# at or above MONITOR_VT_RECOVER_SLACK (ps) go back to LVT.
MONITOR_VT_RECOVER_SLACK := 60
MONITOR_HOLD_ECO_LAYERS := M2-M6
MONITOR_HOLD_ECO_MARGIN := 12
MONITOR_HOLD_ECO_INPUTS := core_rst_n tap_valid tap_data[*] win_start win_freeze reg_valid reg_write reg_addr[*] \
  reg_wdata[*] dump_credit scan_in[*]
# Behind the data inputs the hold chains first go to LVT and are then shortened, each step only
# while the input keeps MONITOR_HOLD_ECO_TRIM_KEEP (ps) of hold at FF: these inputs' setup at SS is
# what the balanced tree leaves least of, the tap inputs first, then the register bus, then the
# scan inputs (run record margin-1, trials r-8 to r-10b).
MONITOR_HOLD_ECO_TRIM_INPUTS := tap_valid tap_data[*] win_start win_freeze reg_valid reg_write reg_addr[*] \
  reg_wdata[*] dump_credit scan_in[*]
MONITOR_HOLD_ECO_TRIM_KEEP := 14
ifeq ($(MARGIN_FLOW),on)
MONITOR_HOLD_ECO_FILES := flow/hold_eco.tcl flow/eco_steps.tcl flow/vt_recover.tcl
MONITOR_BACKEND_ORFS += MARGIN_FLOW=on
define MONITOR_HOLD_ECO_STEP
HOLD_ECO_DB=$(MONITOR)/route/opm_monitor.odb HOLD_ECO_LIBS='$(MONITOR_FAST_LIBS)' HOLD_ECO_SDC=constraints/opm_monitor.sdc \
  HOLD_ECO_RULES=$(MONITOR_PLATFORM)/rcx_patterns.rules HOLD_ECO_LAYERS=$(MONITOR_HOLD_ECO_LAYERS) \
  HOLD_ECO_MARGIN=$(MONITOR_HOLD_ECO_MARGIN) HOLD_ECO_REPORTS=$(MONITOR)/route/hold_eco \
  HOLD_ECO_DONT_USE='$(MONITOR_DONT_USE)' HOLD_ECO_INPUTS='$(MONITOR_HOLD_ECO_INPUTS)' \
  HOLD_ECO_TRIM_INPUTS='$(MONITOR_HOLD_ECO_TRIM_INPUTS)' HOLD_ECO_TRIM_KEEP=$(MONITOR_HOLD_ECO_TRIM_KEEP) \
  HOLD_ECO_FILL_CELLS='$(shell $(MONITOR_BACKEND_ORFS) print-FILL_CELLS | sed 's/^FILL_CELLS: //')' \
  $(PNR) -threads $(THREADS) -exit flow/hold_eco.tcl 2>&1 | tee $(MONITOR)/route/hold_eco.log
VT_RECOVER_DB=$(MONITOR)/route/opm_monitor.odb VT_RECOVER_LIBS='$(MONITOR_SLOW_LIBS)' VT_RECOVER_SDC=constraints/opm_monitor.sdc \
  VT_RECOVER_RULES=$(MONITOR_PLATFORM)/rcx_patterns.rules VT_RECOVER_SLACK=$(MONITOR_VT_RECOVER_SLACK) \
  $(PNR) -threads $(THREADS) -exit flow/vt_recover.tcl 2>&1 | tee $(MONITOR)/route/vt_recover.log
endef
endif

define MONITOR_CTS
rm -rf $(MONITOR)/cts
mkdir -p $(MONITOR)/cts
cp $(MONITOR)/place/opm_monitor.odb $(MONITOR_RESULTS)/3_place.odb
$(MONITOR_BACKEND_ORFS) do-cts
cp $(MONITOR_RESULTS)/4_cts.odb $(MONITOR)/cts/opm_monitor.odb
cp $(MONITOR_LOGS)/4_1_cts.log $(MONITOR)/cts/
endef

define MONITOR_ROUTE
rm -rf $(MONITOR)/route
mkdir -p $(MONITOR)/route
cp $(MONITOR)/cts/opm_monitor.odb $(MONITOR_RESULTS)/4_cts.odb
$(MONITOR_BACKEND_ORFS) do-route
cp $(MONITOR_RESULTS)/5_route.odb $(MONITOR)/route/opm_monitor.odb
cp $(MONITOR_LOGS)/5_1_grt.log $(MONITOR_LOGS)/5_2_route.log $(MONITOR)/route/
$(MONITOR_HOLD_ECO_STEP)
endef

define MONITOR_FINAL
rm -rf $(MONITOR)/final
mkdir -p $(MONITOR)/final
cp $(MONITOR)/route/opm_monitor.odb $(MONITOR_RESULTS)/5_route.odb
$(MONITOR_BACKEND_ORFS) do-finish do-gds
cp $(MONITOR_RESULTS)/6_final.odb $(MONITOR)/final/opm_monitor.odb
cp $(MONITOR_RESULTS)/6_final.def $(MONITOR)/final/opm_monitor.def
cp $(MONITOR_RESULTS)/6_final.gds $(MONITOR)/final/opm_monitor.gds
cp $(MONITOR_LOGS)/6_report.log $(MONITOR)/final/
endef

.PHONY: monitor-cts monitor-route monitor-final

monitor-cts: $(MONITOR)/cts/opm_monitor.odb

$(MONITOR)/stamps/cts: $(MONITOR)/place/opm_monitor.def $(MONITOR_BACKEND_INPUTS) \
  flow/opm_monitor/cts.tcl flow/opm_monitor/post_cts.tcl FORCE
	$(file >$@.command,$(MONITOR_CTS))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/cts/opm_monitor.odb: $(MONITOR)/stamps/cts
	$(MONITOR_CTS)

monitor-route: $(MONITOR)/route/opm_monitor.odb

$(MONITOR)/stamps/route: $(MONITOR)/cts/opm_monitor.odb $(MONITOR_BACKEND_INPUTS) $(MONITOR_HOLD_ECO_FILES) FORCE
	$(file >$@.command,$(MONITOR_ROUTE))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/route/opm_monitor.odb: $(MONITOR)/stamps/route
	$(MONITOR_ROUTE)

monitor-final: $(MONITOR)/final/opm_monitor.def

$(MONITOR)/stamps/final: $(MONITOR)/route/opm_monitor.odb $(MONITOR_BACKEND_INPUTS) FORCE
	$(file >$@.command,$(MONITOR_FINAL))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/final/opm_monitor.def: $(MONITOR)/stamps/final
	$(MONITOR_FINAL)

.PHONY: monitor-equivalence monitor-equivalence-placed

# MONITOR EQUIVALENCE
monitor-equivalence: $(MONITOR)/eqcheck.pass

$(MONITOR)/stamps/eqcheck: $(MONITOR)/synth/opm_monitor.v tools/eqcheck_monitor.yaml FORCE
	$(file >$@.command,$(MONITOR_EQUIV))
	@$(STAMP) $@ $(filter-out FORCE,$^) $@.command

$(MONITOR)/eqcheck.pass: $(MONITOR)/stamps/eqcheck
	$(MONITOR_EQUIV)
	touch $@
