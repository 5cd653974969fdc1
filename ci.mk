# Continuous integration, included at the end of the Makefile

CI_DIR := build/ci
SIGNOFF ?= signoff
# The flow builds the layout at 833 ps, so the layout's own checks are judged at the 1.2 GHz grade.
CI_CONFIG := signoff/$(DESIGN)_1200mhz.toml

# CI runs in two phases, and the steps of a phase in lanes side by side. The router keeps its
# eight threads, so the sign-off runs beside it take fewer jobs, and the machine's 15 cores
# carry about 14 threads at a time.
CI_FUNCTION_JOBS ?= 3
CI_SIGNOFF_JOBS ?= 5

# Function checks of the sign-off command; make ci CI_MUTANTS=no leaves the mutants out
# for a quick local run.
CI_MUTANTS ?= yes
ci_comma := ,
CI_FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter yes,$(CI_MUTANTS)),$(ci_comma)mutants)

# Last flow target that CI builds (final writes the routed netlist, which the equivalence
# check then takes), and the placed design that the early sign-off judges
CI_LAST_STAGE ?= final
CI_EARLY_DEF ?= $(FLOW)/3_place.def

# Routed results. CI_ROUTE_CHECK names a command that fails on a router DRC violation, an
# unrouted net, or a negative slack or missed limit in the flow's timing after the ECO
# rounds that signoff/pending does not list. CI refuses a flow past placement without one.
# ROUTE_FLOW is the folder of the layout that it judges. The flow's timing is at 833 ps, so
# its misses are looked up under the 1.2 GHz grade's name.
ROUTE_FLOW ?= $(FLOW)
ROUTE_CHECK = $(PYTHON) scripts/ci_route_check.py --design $(DESIGN)_1200mhz
ROUTE_INPUTS = --drc $(ROUTE_FLOW)/reports/6_1_eco_check.rpt --def $(ROUTE_FLOW)/6_1_eco.def --timing $(ROUTE_FLOW)/reports/6_1_eco.rpt
CI_ROUTE_CHECK ?= $(ROUTE_CHECK) $(ROUTE_INPUTS) --pending signoff/pending
CI_UNROUTED_STAGES := floorplan grid place

# A step's own makes run one job at a time, whatever the lanes around them take.
CI_MAKE := $(MAKE) --no-print-directory -j1

# Runs one step into its own log, prints the log when it ends, fails on its failure and adds
# its wall time to the table: $(call ci_step,NAME,LOG,COMMAND)
define ci_step
	@start=$$(date +%s.%N); status=0; \
	{ $(3); } > $(CI_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	echo "== ci: $(1)"; cat $(CI_DIR)/logs/$(2).log; \
	test $$status -eq 0 || { echo "ci: $(1) failed"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-26s %8.1f s\n", "$(1)", end - start }' \
	  >> $(CI_DIR)/times.txt
endef

# Runs lanes side by side, each lane's output in one piece: $(call ci_phase,NAME,LANES)
define ci_phase
	@start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory -j$(words $(2)) --output-sync=target $(2) || { echo "ci: $(1) failed"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-26s %8.1f s\n", "phase: $(1)", end - start }' \
	  >> $(CI_DIR)/phases.txt
endef

.PHONY: ci ci-route-check ci-route-check-fails ci-function-1100 ci-function-1200 ci-layout ci-signoff-early \
	ci-signoff-frozen ci-layout-checks
ci:
	@rm -rf $(CI_DIR)/logs $(CI_DIR)/times.txt $(CI_DIR)/phases.txt
	@mkdir -p $(CI_DIR)/logs
	@date +%s.%N > $(CI_DIR)/start
	$(call ci_phase,sources and layout,ci-function-1100 ci-function-1200 ci-layout)
	$(call ci_phase,judging the layout,ci-signoff-early ci-signoff-frozen ci-layout-checks)
	@cat $(CI_DIR)/times.txt $(CI_DIR)/phases.txt
	@awk -v start=$$(cat $(CI_DIR)/start) -v end=$$(date +%s.%N) 'BEGIN { printf "%-26s %8.1f s\n", "total, wall time", end - start }'

# Sources, one lane a grade: the sign-off command's function checks, the project's benches with
# their faulty copies at the grade's period, and the proofs
ci_function = $(CI_MAKE) $(1) FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) FUNCTION_JOBS=$(CI_FUNCTION_JOBS) FUNCTION_DIR=$(CI_DIR)/function
ci_benches = $(CI_MAKE) -C tests lanes8-all min-trip min-trip-fails no-block no-block-fails window-fails \
  directed directed-fails PERIOD_NS=$(1)

ci-function-1100:
	$(call ci_step,function at 0.909 ns,function_909,$(call ci_function,function-$(DESIGN)))
	$(call ci_step,benches at 0.909 ns,benches_909,$(call ci_benches,0.909))
	$(call ci_step,proofs,proofs,$(CI_MAKE) -C tests formal formal-fails)

ci-function-1200:
	$(call ci_step,function at 0.833 ns,function_833,$(call ci_function,function-$(DESIGN)_1200mhz))
	$(call ci_step,benches at 0.833 ns,benches_833,$(call ci_benches,0.833))

ci-layout:
	$(call ci_step,synthesis,synthesis,$(CI_MAKE) synth)
	$(call ci_step,flow to $(CI_LAST_STAGE),flow,$(CI_MAKE) $(CI_LAST_STAGE))

# Judging the layout, in three lanes of about the same length
ci-signoff-early:
	$(call ci_step,early sign-off,early,$(CI_MAKE) design-1200mhz && $(SIGNOFF) run -j $(CI_SIGNOFF_JOBS) $(CI_CONFIG) --early $(FLOW)/6_1_eco.def --out $(CI_DIR)/early)
	$(call ci_step,route check,route_check,$(CI_MAKE) ci-route-check)
	$(call ci_step,route check fails,route_check_fails,$(CI_MAKE) ci-route-check-fails)
	$(call ci_step,spare check,spare_check,$(CI_MAKE) check-spares)
	$(call ci_step,spare check fails,spare_check_fails,$(CI_MAKE) check-spares-fails)

# The goals check needs the figures of the whole run, so CI runs the frozen check alone, at
# both grades, whose configurations share the [frozen] table.
ci-signoff-frozen:
	$(call ci_step,frozen,frozen,$(CI_MAKE) design-1200mhz && $(SIGNOFF) run -j $(CI_SIGNOFF_JOBS) $(CI_CONFIG) --only frozen --out $(CI_DIR)/frozen_1200mhz \
	  && $(SIGNOFF) run -j $(CI_SIGNOFF_JOBS) signoff/$(DESIGN).toml --only frozen --out $(CI_DIR)/frozen)
	$(call ci_step,views,views,$(CI_MAKE) gds && $(CI_MAKE) views-grades)
	$(call ci_step,views fails,views_fails,$(CI_MAKE) views-fails VIEWS=$(FLOW)/views/$(DESIGN)_1200mhz SDC=$(GRADE_SDC_$(DESIGN)_1200mhz))

ci-layout-checks:
	$(call ci_step,check-floorplan,check_floorplan,$(CI_MAKE) check-floorplan)
	$(call ci_step,check-floorplan-fails,check_floorplan_fails,$(CI_MAKE) check-floorplan-fails)
	$(call ci_step,equivalence,equivalence,$(CI_MAKE) equiv)
	$(call ci_step,equivalence fails,equivalence_fails,$(CI_MAKE) equiv-clones-fails)

ci-route-check:
ifneq ($(strip $(CI_ROUTE_CHECK)),)
	$(CI_ROUTE_CHECK)
else ifneq ($(filter $(CI_LAST_STAGE),$(CI_UNROUTED_STAGES)),)
	@echo "route check: not run, the flow stops at $(CI_LAST_STAGE), before routing"
else
	@echo "route check: the flow reaches $(CI_LAST_STAGE) but CI_ROUTE_CHECK is empty"; exit 1
endif

# The route check on faulty copies of the routed design, one fault each. It must fail every
# one by its own verdict, and name the fault.
BAD_ROUTE = $(ROUTE_FLOW)/bad_route

define route_check_fails
	@status=0; $(ROUTE_CHECK) $(ROUTE_INPUTS) --pending $(BAD_ROUTE)/pending $(2) > $(BAD_ROUTE)/$(1).log 2>&1 || status=$$?; \
	grep -h "^FAIL" $(BAD_ROUTE)/$(1).log | cut -c1-200; \
	test $$status -eq 1 || { cat $(BAD_ROUTE)/$(1).log; echo "route check ended with $$status on $(1), not 1"; exit 1; }; \
	grep -q "^FAIL $(3): [^c]" $(BAD_ROUTE)/$(1).log || { cat $(BAD_ROUTE)/$(1).log; echo "route check missed: $(1)"; exit 1; }
endef

ci-route-check-fails:
	@test -f $(ROUTE_FLOW)/6_1_eco.odb || { echo "route check fails: $(ROUTE_FLOW)/6_1_eco.odb is missing"; exit 1; }
	@rm -rf $(BAD_ROUTE) && mkdir -p $(BAD_ROUTE)
	BAD_ROUTE_DB=$(ROUTE_FLOW)/6_1_eco.odb BAD_ROUTE_DIR=$(BAD_ROUTE) \
	  $(PNR) -exit -no_init -log $(BAD_ROUTE)/bad_route.log tests/cases/ci_route/bad_route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BAD_ROUTE)/bad_route.log; exit 1; }
	$(PYTHON) tests/cases/ci_route/bad_timing.py $(ROUTE_FLOW)/reports/6_1_eco.rpt signoff/pending $(BAD_ROUTE)
	$(call route_check_fails,drc,--drc $(BAD_ROUTE)/drc.rpt,router drc)
	$(call route_check_fails,unrouted,--def $(BAD_ROUTE)/unrouted.def,routing)
	$(call route_check_fails,setup,--timing $(BAD_ROUTE)/setup.rpt,setup/func/SS)
	$(call route_check_fails,hold,--timing $(BAD_ROUTE)/hold.rpt,hold/func/FF)
	$(call route_check_fails,limits,--timing $(BAD_ROUTE)/limits.rpt,limits)
	@echo "the route check failed every faulty copy on its planted fault"
