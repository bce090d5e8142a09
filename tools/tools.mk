SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
SIGNOFF := signoff
THREADS := 4
# The margin flow (see monitor.mk) is on by default; MARGIN_FLOW=off builds release 1.1's flow
# as signed off at 27a813c (stepping B's digest and except list then come from that commit).
MARGIN_FLOW ?= on
export MARGIN_FLOW

# The stock flow runs on the router's own binary; only its do- targets are used, so that
# our stamps and not file dates decide what runs again.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS)
