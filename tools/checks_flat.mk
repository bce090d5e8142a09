# FLAT TIMING
# Both levels as their sign-off runs left them, timed flat with the router's timer, one corner a
# session. Sign-off must have run on both levels first.
FLAT := $(CHECKS)/flat_timing
FLAT_PARTITION ?= $(BUILD)/signoff/opm_monitor
FLAT_TOP ?= $(BUILD)/signoff/opm_top
FLAT_CORNERS := SS FF
FLAT_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's clock gates pass no edge while ENA or SE is held at 1, so their registers would go
# untimed. The copies drop that condition from the gates' clock arcs.
$(FLAT)/liberty/%.lib: $(FLAT_KIT_LIBS)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

FLAT_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_KIT_LIBS)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(FLAT_KIT_LIBS)/fakeregfile_128x64.lib
FLAT_INPUTS = $(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),$(level)/layout/final.v $(level)/parasitics/$(1).spef)
FLAT_ENV = FLAT_CORNER=$(1) FLAT_LIBS='$(call FLAT_LIBS,$(1))' FLAT_PARTITION=$(FLAT_PARTITION) FLAT_TOP=$(FLAT_TOP) \
  FLAT_SDC='$(2)' FLAT_REPORTS=$(3)
FLAT_RUN = $(FLAT_ENV) $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl

# Each mode has its own SDC and report folder, and each corner of it a session of its own.
FLAT_MODES := func shift
FLAT_SDC_func := constraints/opm_top.sdc
FLAT_SDC_shift := constraints/opm_top_shift.sdc
FLAT_REPORTS_func := $(FLAT)
FLAT_REPORTS_shift := $(FLAT)/shift

.PHONY: check-flat-timing check-flat-timing-bad

check-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call FLAT_LIBS,$(corner)) $(call FLAT_INPUTS,$(corner))) \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode)))
	mkdir -p $(foreach mode,$(FLAT_MODES),$(FLAT_REPORTS_$(mode)))
	status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call FLAT_RUN,$(corner),$(FLAT_SDC_$(mode)),$(FLAT_REPORTS_$(mode))) 2>&1 \
	  | tee $(FLAT_REPORTS_$(mode))/$(corner).log || status=1;)) exit $$status

# Two planted faults, each in a run of its own: u_monitor_3's clock 100 ps late at the fast corner,
# where hold into that partition has the least room, and a core clock of 800 ps at the slow corner.
FLAT_BAD := tests/cases/flat_timing_bad
check-flat-timing-bad: $(foreach corner,FF SS,$(call FLAT_LIBS,$(corner)) $(call FLAT_INPUTS,$(corner)))
	mkdir -p $(FLAT)/bad
	! $(call FLAT_RUN,FF,constraints/opm_top.sdc $(FLAT_BAD)/late_partition_clock.sdc,$(FLAT)/bad) 2>&1 \
	  | tee $(FLAT)/bad/late_clock.log
	sed 's/^set core_period 888$$/set core_period 800/' constraints/opm_top.sdc > $(FLAT)/bad/tight_period.sdc
	! cmp -s constraints/opm_top.sdc $(FLAT)/bad/tight_period.sdc
	! $(call FLAT_RUN,SS,$(FLAT)/bad/tight_period.sdc,$(FLAT)/bad) 2>&1 | tee $(FLAT)/bad/tight_period.log
	while read -r fault; do grep -qF "$$fault" $(FLAT)/bad/late_clock.log $(FLAT)/bad/tight_period.log; done \
	  < $(FLAT_BAD)/expected.txt

# CLOCK SKEW
# The same flat reading, functional mode, one corner a session.
SKEW := $(CHECKS)/clock_skew
SKEW_RUN = $(FLAT_ENV) $(PNR) -threads $(THREADS) -exit scripts/clock_skew.tcl

.PHONY: check-clock-skew check-clock-skew-bad

check-clock-skew: $(foreach corner,$(FLAT_CORNERS),$(call FLAT_LIBS,$(corner)) $(call FLAT_INPUTS,$(corner)))
	mkdir -p $(SKEW)
	status=0; $(foreach corner,$(FLAT_CORNERS),$(call SKEW_RUN,$(corner),constraints/opm_top.sdc,$(SKEW)) 2>&1 \
	  | tee $(SKEW)/$(corner).log || status=1;) exit $$status

# One planted fault at the fast corner: u_monitor_5's clock 50 ps late, so its port registers
# capture well after the strip's launching registers.
SKEW_BAD := tests/cases/clock_skew_bad
check-clock-skew-bad: $(call FLAT_LIBS,FF) $(call FLAT_INPUTS,FF)
	mkdir -p $(SKEW)/bad
	! $(call SKEW_RUN,FF,constraints/opm_top.sdc $(SKEW_BAD)/late_partition_clock.sdc,$(SKEW)/bad) 2>&1 \
	  | tee $(SKEW)/bad/late_clock.log
	while read -r fault; do grep -qF "$$fault" $(SKEW)/bad/late_clock.log; done < $(SKEW_BAD)/expected.txt
