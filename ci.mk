# Continuous integration, included at the end of the Makefile

CI_DIR := build/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/tekoa_lb.toml
CI_JOBS ?= 8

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
# ROUTE_FLOW is the folder of the layout that it judges.
ROUTE_FLOW ?= $(FLOW)
ROUTE_CHECK = $(PYTHON) scripts/ci_route_check.py --design $(DESIGN)
ROUTE_INPUTS = --drc $(ROUTE_FLOW)/reports/6_1_eco_check.rpt --def $(ROUTE_FLOW)/6_1_eco.def --timing $(ROUTE_FLOW)/reports/6_1_eco.rpt
CI_ROUTE_CHECK ?= $(ROUTE_CHECK) $(ROUTE_INPUTS) --pending signoff/pending
CI_UNROUTED_STAGES := floorplan grid place

# Runs one step, failing on its failure, and adds its wall time to the table.
define ci_step
	@echo "== ci: $(1)"
	@start=$$(date +%s.%N); \
	$(2) || { echo "ci: $(1) failed"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-24s %8.1f s\n", "$(1)", end - start }' \
	  >> $(CI_DIR)/times.txt
endef

.PHONY: ci ci-route-check ci-route-check-fails
# CI judges the release: the function checks on the patched copy of the sources (eco/), the
# base layout, and the ECO on it. The tests folder's runs take the patched copy as well.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	$(call ci_step,patched sources,$(MAKE) --no-print-directory eco-src)
	$(call ci_step,function,$(SIGNOFF) run -j $(CI_JOBS) $(ECO_SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function)
	$(call ci_step,benches and their faults,$(MAKE) --no-print-directory -C tests lanes8-all min-trip-fails \
	  no-block no-block-fails DESIGN_JSON=$(abspath $(ECO_SRC))/design.json)
	$(call ci_step,proofs,$(MAKE) --no-print-directory -C tests formal formal-fails RTL_DIR=$(abspath $(ECO_SRC))/rtl)
	$(call ci_step,synthesis,$(MAKE) --no-print-directory synth eco-synth)
	$(call ci_step,flow to $(CI_LAST_STAGE),$(MAKE) --no-print-directory $(CI_LAST_STAGE))
	$(call ci_step,eco,$(MAKE) --no-print-directory eco-final)
	$(call ci_step,early sign-off,$(SIGNOFF) run -j $(CI_JOBS) $(ECO_SIGNOFF_CONFIG) --early $(ECO_FLOW)/6_1_eco.def --out $(CI_DIR)/early)
	$(call ci_step,frozen,$(SIGNOFF) run -j $(CI_JOBS) $(ECO_SIGNOFF_CONFIG) --only frozen,goals --out $(CI_DIR)/frozen)
	$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan eco-check-floorplan)
	$(call ci_step,check-floorplan-fails,$(MAKE) --no-print-directory check-floorplan-fails)
	$(call ci_step,route check,$(MAKE) --no-print-directory ci-route-check ROUTE_FLOW=$(ECO_FLOW))
	$(call ci_step,route check fails,$(MAKE) --no-print-directory ci-route-check-fails ROUTE_FLOW=$(ECO_FLOW))
	$(call ci_step,spare check,$(MAKE) --no-print-directory check-spares eco-spare-report)
	$(call ci_step,spare check fails,$(MAKE) --no-print-directory check-spares-fails)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory eco-equiv)
	$(call ci_step,equivalence fails,$(MAKE) --no-print-directory equiv-clones-fails eco-fails)
	$(call ci_step,views,$(MAKE) --no-print-directory eco && $(MAKE) --no-print-directory views FLOW=$(ECO_FLOW))
	$(call ci_step,views fails,$(MAKE) --no-print-directory views-fails FLOW=$(ECO_FLOW))
	@awk '{ total += $$(NF - 1); print } END { printf "%-24s %8.1f s\n", "total", total }' $(CI_DIR)/times.txt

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
