SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
SIGNOFF := signoff
THREADS := 4
# The margin flow (see monitor.mk) is on by default, and stepping B's committed base digest and
# except list are its B's. MARGIN_FLOW=off builds the partition and stepping A of release 1.1's
# first flow (27a813c); its B's ECO bars the registers, so that B is not 27a813c's either.
MARGIN_FLOW ?= on
export MARGIN_FLOW

# The stock flow runs on the router's own binary; only its do- targets are used, so that
# our stamps and not file dates decide what runs again.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS)
