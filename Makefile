# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of yoakum_qm
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/yoakum_qm.toml
THREADS  ?= 8

# The kit and the flow scripts, as installed on the build machine; an
# environment that names others keeps its own.
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: check bench function signoff full-signoff clean

# Checks run on every landing, each counted
CHECKS   := function flow-ci antenna-stop

check:
	@passed=0; failed=0; \
	for target in $(CHECKS); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== make $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j 4

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Whole sign-off from a clean checkout: every stage to GDS, the command on
# every group, mode and corner, then the project's own checks. Both halves
# run even when the first fails, so that one miss does not hide the rest.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory full-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
full-signoff:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

-include flow/flow.mk
-include sim/sim.mk

clean:
	rm -rf build/*
