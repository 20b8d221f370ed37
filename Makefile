# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of yoakum_qm
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/yoakum_qm.toml
THREADS  ?= 8

.PHONY: check bench function clean

# Checks run on every landing, each counted
CHECKS   := function flow-ci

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

-include flow/flow.mk
-include sim/sim.mk

clean:
	rm -rf build/*
