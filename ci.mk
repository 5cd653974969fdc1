# Continuous integration, included at the end of the Makefile

CI_DIR := build/ci
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/tekoa_lb.toml
CI_JOBS ?= 8

# Mutants join the function checks once the testbench passes (make ci CI_MUTANTS=yes).
CI_MUTANTS ?= no
ci_comma := ,
CI_FUNCTION_CHECKS := lock,design,bench$(if $(filter yes,$(CI_MUTANTS)),$(ci_comma)mutants)

# Last flow target that CI builds, and the placed design that the early sign-off judges
CI_LAST_STAGE ?= place
CI_EARLY_DEF ?= $(FLOW)/3_place.def

# Routed results. Once the flow routes, CI_ROUTE_CHECK names a command that fails on a router DRC
# violation or a negative slack that signoff/pending does not list. CI refuses a flow past
# placement without one.
CI_ROUTE_CHECK ?=
CI_UNROUTED_STAGES := floorplan grid place

# Runs one step, failing on its failure, and adds its wall time to the table.
define ci_step
	@echo "== ci: $(1)"
	@start=$$(date +%s.%N); \
	$(2) || { echo "ci: $(1) failed"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-24s %8.1f s\n", "$(1)", end - start }' \
	  >> $(CI_DIR)/times.txt
endef

.PHONY: ci ci-route-check
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	$(call ci_step,function,$(SIGNOFF) run -j $(CI_JOBS) $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function)
	$(call ci_step,synthesis,$(MAKE) --no-print-directory synth)
	$(call ci_step,flow to $(CI_LAST_STAGE),$(MAKE) --no-print-directory $(CI_LAST_STAGE))
	$(call ci_step,route check,$(MAKE) --no-print-directory ci-route-check)
	$(call ci_step,early sign-off,$(SIGNOFF) run -j $(CI_JOBS) $(SIGNOFF_CONFIG) --early $(CI_EARLY_DEF) --out $(CI_DIR)/early)
	$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,check-floorplan-fails,$(MAKE) --no-print-directory check-floorplan-fails)
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equiv)
	@awk '{ total += $$(NF - 1); print } END { printf "%-24s %8.1f s\n", "total", total }' $(CI_DIR)/times.txt

ci-route-check:
ifneq ($(strip $(CI_ROUTE_CHECK)),)
	$(CI_ROUTE_CHECK)
else ifneq ($(filter $(CI_LAST_STAGE),$(CI_UNROUTED_STAGES)),)
	@echo "route check: not run, the flow stops at $(CI_LAST_STAGE), before routing"
else
	@echo "route check: the flow reaches $(CI_LAST_STAGE) but CI_ROUTE_CHECK is empty"; exit 1
endif
