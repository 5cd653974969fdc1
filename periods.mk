# Function checks of the sign-off command at other core clock periods, included by the Makefile
#
# Each case runs the checks on a copy of a design description whose core clock is set to the
# period: the head's sources with the block configuration, and the patched copy of make eco-src
# with the ECO's. The bench takes the period from the copy, as +period_ns. make -j2 runs two
# cases at once.
PERIODS ?= 0.833 0.909
PERIODS_DIR := build/periods
PERIOD_JOBS ?= 4
PERIOD_CASES := $(foreach period,$(PERIODS),head_$(period) eco_$(period))
PERIOD_FULL_CHECKS := design,bench,coverage,mutants
PERIOD_QUICK_CHECKS := design,bench,coverage
period_comma := ,

period_of = $(lastword $(subst _, ,$(1)))
period_config = $(if $(filter head_%,$(1)),$(SIGNOFF_CONFIG),$(ECO_SIGNOFF_CONFIG))
period_design = $(PERIODS_DIR)/$(call period_of,$(1))/$(if $(filter head_%,$(1)),design.json,eco_design.json)

.PHONY: bench-periods bench-periods-quick
bench-periods: $(addprefix period-full-,$(PERIOD_CASES))
	@$(MAKE) --no-print-directory period-verdicts PERIOD_CHECKS=$(PERIOD_FULL_CHECKS)

# Without the mutants, for CI
bench-periods-quick: $(addprefix period-quick-,$(PERIOD_CASES))
	@$(MAKE) --no-print-directory period-verdicts PERIOD_CHECKS=$(PERIOD_QUICK_CHECKS) PERIOD_SUFFIX=_quick

$(PERIODS_DIR)/%/design.json: design.json scripts/period_design.py
	$(PYTHON) scripts/period_design.py design.json $* $@

$(PERIODS_DIR)/%/eco_design.json: $(ECO_SRC)/design.json scripts/period_design.py
	$(PYTHON) scripts/period_design.py $(ECO_SRC)/design.json $* $@

# One case: $(call period_run,CASE,CHECKS,SUFFIX)
define period_run
	@mkdir -p $(PERIODS_DIR)
	$(SIGNOFF) run -j $(PERIOD_JOBS) $(call period_config,$(1)) -D design=$(call period_design,$(1)) --only $(2) \
	  --out $(PERIODS_DIR)/$(1)$(3) > $(PERIODS_DIR)/$(1)$(3).log 2>&1 || true
endef

.PHONY: $(addprefix period-full-,$(PERIOD_CASES)) $(addprefix period-quick-,$(PERIOD_CASES)) period-verdicts
$(addprefix period-full-,$(PERIOD_CASES)): period-full-%: $(ECO_SRC)/design.json \
    $(foreach period,$(PERIODS),$(PERIODS_DIR)/$(period)/design.json $(PERIODS_DIR)/$(period)/eco_design.json)
	$(call period_run,$*,$(PERIOD_FULL_CHECKS),)

$(addprefix period-quick-,$(PERIOD_CASES)): period-quick-%: $(ECO_SRC)/design.json \
    $(foreach period,$(PERIODS),$(PERIODS_DIR)/$(period)/design.json $(PERIODS_DIR)/$(period)/eco_design.json)
	$(call period_run,$*,$(PERIOD_QUICK_CHECKS),_quick)

# Every case must pass every check it ran.
PERIOD_SUFFIX ?=
period-verdicts:
	@status=0; for case in $(PERIOD_CASES); do \
	  log=$(PERIODS_DIR)/$${case}$(PERIOD_SUFFIX).log; \
	  echo "== $$case"; grep -h "^\(PASS\|FAIL\|OPEN\|N/A\) \|^SIGNOFF" $$log; \
	  for check in $(subst $(period_comma), ,$(PERIOD_CHECKS)); do \
	    grep -q "^PASS  $$check " $$log || { echo "bench-periods: $$check did not pass in $$case"; status=1; }; \
	  done; \
	  ! grep -q "^FAIL" $$log || status=1; \
	done; exit $$status
