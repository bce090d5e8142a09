# TOP EQUIVALENCE
# The netlist of a final top database against the RTL, with scan_en held low. The stitched chains
# drive scan_out where the RTL ties it low or takes it from the partitions, so the port comes off
# both sides. The partitions are boxes compared at their pins, because each has its own proof
# (monitor-equivalence-placed). With two clocks the reset ticks go round both, and the control
# rule is off, so crossings and glitches stay unchecked here.
# This file is read before top.mk, so names that rules use at parse time are set here.
TOP_EQUIV_ODB ?= $(BUILD)/opm_top/final/opm_top.odb
TOP_EQUIV_DIR ?= $(BUILD)/opm_top/equivalence
TOP_B_EQUIV_ODB ?= $(BUILD)/opm_top_b/final/opm_top.odb
TOP_B_EQUIV_DIR ?= $(BUILD)/opm_top_b/equivalence
TOP_EQUIV_CPUS ?= 12-14
TOP_EQUIV_THREADS := 3
TOP_EQUIV_PIN = taskset -c $(TOP_EQUIV_CPUS)
TOP_EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/opm_top.json"))["files"]))')
TOP_EQUIV_STAMPS := $(BUILD)/opm_top/stamps
TOP_SCAN_OUTPUTS := scan_out
TOP_EQUIV_LIBS = $(filter-out %/fakeregfile_128x64.lib,$(MONITOR_SLOW_LIBS))
TOP_EQUIV_LIST = $(shell printf '%s, ' $(TOP_EQUIV_LIBS) | sed 's/, $$//')
TOP_EQUIV_INPUTS := $(TOP_EQUIV_RTL) designs/opm_top.json flow/opm_monitor/write_netlist.tcl \
  scripts/remove_ports.py tools/eqcheck_top.yaml

# NETLIST, REFERENCE AND JOB
# $(1) is the database and $(2) the working folder. The database is copied first, because the
# final folder is rewritten whenever the top is routed again.
define TOP_EQUIV_SETUP
rm -rf $(2)
mkdir -p $(2)/in $(2)/final
cp $(1) $(2)/final/opm_top.odb
DB=$(2)/final/opm_top.odb VERILOG=$(2)/final/opm_top.v $(TOP_EQUIV_PIN) $(PNR) -exit flow/opm_monitor/write_netlist.tcl
python3 scripts/remove_ports.py $(addprefix --port ,$(TOP_SCAN_OUTPUTS)) $(2)/final/opm_top.v $(2)/in/opm_top.v
$(TOP_EQUIV_PIN) $(SYNTH) ref --top opm_top --blackbox opm_monitor $(addprefix --lib ,$(TOP_EQUIV_LIBS)) \
  $(addprefix --remove-port ,$(TOP_SCAN_OUTPUTS)) --threads $(TOP_EQUIV_THREADS) \
  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(TOP_EQUIV_RTL)
sed -e 's|@LIBS@|$(TOP_EQUIV_LIST)|' -e 's|@THREADS@|$(TOP_EQUIV_THREADS)|' tools/eqcheck_top.yaml > $(2)/job.yaml
endef

# The checker wants the real folder, not a path through the build link.
define TOP_EQUIV
$(call TOP_EQUIV_SETUP,$(1),$(2))
cd $$(realpath $(2)) && $(TOP_EQUIV_PIN) $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.log
endef

# TARGETS
# $(1) is the target, $(2) the database and $(3) the working folder. The stamp holds the
# database's digest, so a new route or ECO reruns the proof; nothing here builds the database.
define TOP_EQUIV_TARGET
.PHONY: $(1)
$(1): $(3).pass

$(TOP_EQUIV_STAMPS)/$(1): $(2) $(TOP_EQUIV_INPUTS) FORCE
	$$(file >$$@.command,$$(call TOP_EQUIV,$(2),$(3)))
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$@.command

$(3).pass: $(TOP_EQUIV_STAMPS)/$(1)
	$$(call TOP_EQUIV,$(2),$(3))
	touch $$@
endef

$(eval $(call TOP_EQUIV_TARGET,top-equivalence,$(TOP_EQUIV_ODB),$(TOP_EQUIV_DIR)))
$(eval $(call TOP_EQUIV_TARGET,top-b-equivalence,$(TOP_B_EQUIV_ODB),$(TOP_B_EQUIV_DIR)))

# BAD CASE
# The copy of stepping A's netlist has the drivers of apb_prdata[0] and apb_prdata[1] swapped.
# Only a difference passes here: no answer (2) or a refused job is a failure of the check itself.
BAD_TOP_EQUIV := tests/cases/top_equivalence_bad
TOP_BAD_EQUIV_DIR := $(BUILD)/opm_top/equivalence_bad

.PHONY: top-equivalence-bad
top-equivalence-bad: $(TOP_EQUIV_ODB)
	$(call TOP_EQUIV_SETUP,$(TOP_EQUIV_ODB),$(TOP_BAD_EQUIV_DIR))
	sed -f $(BAD_TOP_EQUIV)/fault.sed $(TOP_BAD_EQUIV_DIR)/in/opm_top.v > $(TOP_BAD_EQUIV_DIR)/final/opm_top_fault.v
	! cmp -s $(TOP_BAD_EQUIV_DIR)/in/opm_top.v $(TOP_BAD_EQUIV_DIR)/final/opm_top_fault.v
	mv $(TOP_BAD_EQUIV_DIR)/final/opm_top_fault.v $(TOP_BAD_EQUIV_DIR)/in/opm_top.v
	cd $$(realpath $(TOP_BAD_EQUIV_DIR)) && status=0 && \
	  { $(TOP_EQUIV_PIN) $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
	  tail -n 12 eqcheck.log && echo "$@: the checker ended with $$status" && test $$status -eq 1
	while read -r fault; do grep -qF "$$fault" $(TOP_BAD_EQUIV_DIR)/eqcheck.log; done < $(BAD_TOP_EQUIV)/expected.txt
