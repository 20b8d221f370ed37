# ----------------------------------------------------------------------------
# sim.mk   Netlist simulations and the project's own measurements
# ----------------------------------------------------------------------------

SIM_RESULTS   ?= build/flow/results
SIM_REPORTS   ?= build/flow/reports
SIM_THREADS   ?= 3
PYTHON        ?= python3

NETSIM_DB     ?= $(SIM_RESULTS)/final.odb
NETSIM_CHAINS ?= $(SIM_REPORTS)/scan_chains.txt
CLOCK_DB      ?= $(SIM_RESULTS)/final.odb
SIGNOFF_OUT   ?= build/signoff/yoakum_qm
IR_MAP        ?= build/ir_map.png
IR_BEFORE     ?= build/ir_before
IR_BEFORE_MAP ?= build/ir_map_before.png
IR_SCALE      ?= 20
CONGESTION_DB ?= build/flow/results/7_global_route.odb
CONGESTION_CSV ?= build/congestion.csv
CONGESTION_MAP ?= build/congestion_map.png

# The outline was sized for global placement with scan, before timing repair
# and the clock tree add cells, so utilization is judged there.
OUTLINE_DB    ?= $(SIM_RESULTS)/4_global_place.odb

# Free Metal5 tracks across the bank cluster under the uniform grid of commit
# 28cf213, which added straps must not reduce. Signal wires are not counted,
# so any database from the grid stage on gives the same figure.
TRACKS_DB     ?= $(SIM_RESULTS)/3_pdn.odb
TRACKS_FLOOR  := 1659

CASES_BUILD   := build/cases
CASE_DB       ?= $(NETSIM_DB)

OWN_OPENROAD   = openroad -no_init -threads $(SIM_THREADS) -exit

.PHONY: netsim scan-shift memory-bist reset-check clock-tree outline metal5-tracks ir-map ir-before congestion-map own-checks \
        failure-cases bench-failure-case antenna-stop-failure-case gate-bound gate-two-runs

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------

scan-shift:
	TMPDIR=/tmp sim/scan_shift.sh $(NETSIM_DB) $(NETSIM_CHAINS)

memory-bist:
	TMPDIR=/tmp sim/memory_bist.sh $(NETSIM_DB)

reset-check:
	TMPDIR=/tmp sim/reset_check.sh $(NETSIM_DB)

netsim:
	TMPDIR=/tmp sim/run_all.sh $(NETSIM_DB) $(NETSIM_CHAINS)

# RTL gate engines on random lists, a measurement of a known miss, so not
# among the checks of a landing
gate-bound:
	sim/gate_bound.sh

# Bench test of a class with two open runs per list cycle against the one
# list cycle of reads after each closing, a known miss, so not among the
# checks of a landing. A run that prints no verdict fails.
gate-two-runs:
	BENCH_CASE_BUILD=$(abspath build/gate_two_runs) SIM_THREADS=$(SIM_THREADS) \
	  sim/bench_case.sh gate_two_runs 1

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

clock-tree:
	CLOCK_DB=$(CLOCK_DB) $(OWN_OPENROAD) scripts/clock_tree.tcl

outline:
	OUTLINE_DB=$(OUTLINE_DB) $(OWN_OPENROAD) scripts/outline.tcl

metal5-tracks:
	TRACKS_DB=$(TRACKS_DB) TRACKS_FLOOR=$(TRACKS_FLOOR) $(OWN_OPENROAD) scripts/metal5_tracks.tcl

ir-map:
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) --scale $(IR_SCALE) $(IR_MAP)

# Global-route congestion map, from the usage that the global router stores
# in the database; the heat map is filled only in the GUI mode
congestion-map:
	MAP_DB=$(CONGESTION_DB) MAP_CSV=$(CONGESTION_CSV) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(SIM_THREADS) scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_map.py $(CONGESTION_CSV) $(CONGESTION_MAP)

# The same layout with the uniform grid, through sign-off's power and IR
# checks alone, drawn at the scale of the map above
ir-before:
	mkdir -p $(IR_BEFORE)
	GRID_DB=$(SIM_RESULTS)/final.odb GRID_OUT=$(IR_BEFORE)/uniform.odb $(OWN_OPENROAD) scripts/uniform_grid.tcl
	@# The uniform grid may miss the IR limit (it did on run r18, 20.8 mV):
	@# that is the state before the fixes, so the map is drawn either way.
	-signoff run $(CONFIG) --only power,ir -D odb=$(IR_BEFORE)/uniform.odb --out $(IR_BEFORE)/signoff -j 4
	$(PYTHON) scripts/ir_map.py $(IR_BEFORE)/signoff --scale $(IR_SCALE) $(IR_BEFORE_MAP)

# Counted like make check, so that one miss does not hide the rest
OWN_CHECKS := netsim clock-tree outline metal5-tracks ir-map views

own-checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== make $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each own check runs on its bad input from tests/cases and must fail on the
# planted fault. A pass, or a failure for another reason, stops the target.
define expect_failure
	@echo "=== $(1) on its bad input"
	@if $(2) > $(CASES_BUILD)/$(1).log 2>&1; then \
	  echo "$(1) passed on its bad input, see $(CASES_BUILD)/$(1).log"; exit 1; fi
	@grep -E -q '$(3)' $(CASES_BUILD)/$(1).log || \
	  { echo "$(1) failed for another reason, see $(CASES_BUILD)/$(1).log"; exit 1; }
	@grep -E '$(3)' $(CASES_BUILD)/$(1).log
endef

define faulty_db
	@mkdir -p $(CASES_BUILD)
	NETSIM_FAULT=$(1) NETSIM_DB=$(CASE_DB) NETSIM_FAULTY_DB=$(CASES_BUILD)/$(1).odb \
	  $(OWN_OPENROAD) tests/cases/netsim_faults.tcl > $(CASES_BUILD)/$(1)_db.log 2>&1
endef

# What each check must print on its bad input
CHAIN_MISS   := ^chain  3 .*MISS
RESET_MISS   := tx_valid +MISS unknown
MEMORY_MISS  := ^10 residence limits .*MISS
CLOCK_MISS   := ^clk_reg insertion.*FAIL
OUTLINE_MISS := ^tap at 0.50, 0.50 of the die, VDD .*FAIL
IR_MISS      := line 3: cannot read
CONGESTION_MISS := congestion_map_bad.csv:3: 4 columns
PIN_MISS     := ^FAIL  LEF signal pins against the RTL +tx_valid direction input, RTL output
SDC_MISS     := ^FAIL  SDC scan read on the netlist +Warning [0-9]+: .*scan_in\[16\]. not found
TRACKS_MISS  := ^Free across, at least .* FAIL
ANTENNA_MISS := ^antenna_stop: [0-9]+ diodes kept, 0 reached by their nets, [1-9][0-9]* not
SETTLE_MISS  := ^MISMATCH cycle [0-9]+: decision drop port 1 class [0-7] handle [0-9a-f]{3} length [0-9]+ at now [0-9]+ is not allowed
CASE_CLOCK    = CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=tests/cases/clock_tree_late_source.sdc
CASE_TRACKS   = TRACKS_DB=$(CASES_BUILD)/strap_across.odb TRACKS_FLOOR=$(TRACKS_FLOOR)
CASE_NETSIM   = NETSIM_BUILD=$(abspath $(CASES_BUILD))/netsim TMPDIR=/tmp

# A copy of the hand-off views with one view changed by a sed script
define faulty_views
	@rm -rf $(CASES_BUILD)/$(1) && mkdir -p $(CASES_BUILD)/$(1)
	ln -s $(abspath $(VIEWS_DIR))/yoakum_qm* $(CASES_BUILD)/$(1)/
	rm $(CASES_BUILD)/$(1)/$(2)
	sed -f tests/cases/$(1).sed $(VIEWS_DIR)/$(2) > $(CASES_BUILD)/$(1)/$(2)
endef

# The bench on RTL whose frames take a torn limit during a limit write.
# Only the model's step that fixes a head's limit once a decision shows it
# catches the fault, and seed 10 is one whose traffic reaches it.
bench-failure-case:
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,limit_write_torn,sim/bench_case.sh latency 10 tests/cases/limit_write_torn.patch,$(SETTLE_MISS))

# The ECO stage's antenna step of 67480be, which leaves the kept diodes of
# a stopped repair unrouted, must fail the antenna-stop test.
antenna-stop-failure-case:
	@mkdir -p $(CASES_BUILD)
	$(call expect_failure,antenna_step_no_reroute,flow/tests/antenna_stop/run.sh tests/cases/antenna_step_no_reroute.tcl,$(ANTENNA_MISS))

failure-cases: bench-failure-case antenna-stop-failure-case
	$(call faulty_db,chain)
	$(call faulty_db,reset)
	$(call faulty_db,memory)
	OUTLINE_DB=$(OUTLINE_DB) OUTLINE_FAULTY_DB=$(CASES_BUILD)/moved_tap.odb \
	  $(OWN_OPENROAD) tests/cases/outline_moved_tap.tcl > $(CASES_BUILD)/moved_tap_db.log 2>&1
	TRACKS_DB=$(TRACKS_DB) TRACKS_FAULTY_DB=$(CASES_BUILD)/strap_across.odb \
	  $(OWN_OPENROAD) tests/cases/metal5_strap_across.tcl > $(CASES_BUILD)/strap_across_db.log 2>&1
	$(call expect_failure,scan_shift,$(CASE_NETSIM) sim/scan_shift.sh $(CASES_BUILD)/chain.odb $(NETSIM_CHAINS),$(CHAIN_MISS))
	$(call expect_failure,reset_check,$(CASE_NETSIM) sim/reset_check.sh $(CASES_BUILD)/reset.odb,$(RESET_MISS))
	$(call expect_failure,memory_bist,$(CASE_NETSIM) sim/memory_bist.sh $(CASES_BUILD)/memory.odb,$(MEMORY_MISS))
	$(call expect_failure,clock_tree,$(CASE_CLOCK) $(OWN_OPENROAD) scripts/clock_tree.tcl,$(CLOCK_MISS))
	$(call expect_failure,outline,OUTLINE_DB=$(CASES_BUILD)/moved_tap.odb $(OWN_OPENROAD) scripts/outline.tcl,$(OUTLINE_MISS))
	$(call faulty_views,views_turned_pin,yoakum_qm.lef)
	$(call faulty_views,views_unmatched_port,yoakum_qm_scan.sdc)
	$(call expect_failure,views_turned_pin,$(PYTHON) scripts/check_views.py --views $(CASES_BUILD)/views_turned_pin,$(PIN_MISS))
	$(call expect_failure,views_unmatched_port,$(PYTHON) scripts/check_views.py --views $(CASES_BUILD)/views_unmatched_port,$(SDC_MISS))
	$(call expect_failure,ir_map,$(PYTHON) scripts/ir_map.py tests/cases/ir_map_bad $(CASES_BUILD)/ir_map.png,$(IR_MISS))
	$(call expect_failure,congestion_map,$(PYTHON) scripts/congestion_map.py tests/cases/congestion_map_bad.csv $(CASES_BUILD)/congestion_map.png,$(CONGESTION_MISS))
	$(call expect_failure,metal5_tracks,$(CASE_TRACKS) $(OWN_OPENROAD) scripts/metal5_tracks.tcl,$(TRACKS_MISS))
