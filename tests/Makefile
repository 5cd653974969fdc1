# Project tests outside the sign-off bench, run from the repository root: make -C tests lanes8
# The simulator here is Verilator, as for the sign-off bench. BUILD holds its output.

ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/tests
VERILATOR ?= verilator
SEED ?= 1

design_list = $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL := $(addprefix $(ROOT)/,$(call design_list,files))
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
BENCH := $(ROOT)/tb/tekoa_lb_bench.svh $(ROOT)/tb/tekoa_lb_runs.svh
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 -I$(ROOT)/tb

.PHONY: lanes8 lanes8-all

# DR-02: output bundles per predecode bundle in pass-through at 8 lanes
lanes8: $(BUILD)/lanes8/tekoa_lb_lanes8_tb
	cd $(ROOT) && $< +test=passthrough +seed=$(SEED) | tee $(BUILD)/lanes8/passthrough.log
	@grep -q '^BENCH PASS' $(BUILD)/lanes8/passthrough.log

# Every run of the bench at 8 lanes
lanes8-all: $(BUILD)/lanes8/tekoa_lb_lanes8_tb
	@cd $(ROOT) && status=0; for run in passthrough capture exit resident squash_replay squash_pass \
	    reset_core reset_apb reset_both registers workload blocks; do \
	  $< +test=$$run +seed=$(SEED) > $(BUILD)/lanes8/$$run.log 2>&1; \
	  printf '%-14s %s\n' $$run "$$(grep '^BENCH' $(BUILD)/lanes8/$$run.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(BUILD)/lanes8/$$run.log || status=1; \
	done; exit $$status

$(BUILD)/lanes8/tekoa_lb_lanes8_tb: lanes8/tekoa_lb_lanes8_tb.sv $(BENCH) $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/lanes8
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tekoa_lb_lanes8_tb -Mdir $(BUILD)/lanes8/obj \
	  -o $@ $(RTL) $(MODELS) $(abspath lanes8/tekoa_lb_lanes8_tb.sv) > $(BUILD)/lanes8/build.log 2>&1 || \
	  { grep -A3 '%Error' $(BUILD)/lanes8/build.log | head -40; exit 1; }

# Proofs behind the surviving mutants, by k-induction from reset (see formal/*.py):
#   issue_head     no head bundle is held outside pass-through mode, so the issue stage's
#                  head pop does not depend on its mode term
#   bank15_copy_b  no lane selects copy B of body-store bank 15, so that macro's data reaches
#                  no output
# Each proof has a faulty copy that must fail it with a trace from reset. RTL_DIR can point at
# another copy of the sources, such as the patched one of an ECO.
SBY ?= sby
FORMAL := $(BUILD)/formal
RTL_DIR ?= $(ROOT)/rtl
PROOFS := issue_head bank15_copy_b

.PHONY: formal formal-fails
formal:
	@status=0; for proof in $(PROOFS); do \
	  rm -rf $(FORMAL)/$$proof && mkdir -p $(FORMAL)/$$proof; \
	  python3 formal/$$proof.py --rtl $(RTL_DIR) --out $(FORMAL)/$$proof \
	    || { echo "formal: $$proof not written"; status=1; continue; }; \
	  (cd $(FORMAL)/$$proof && timeout 900 $(SBY) -f $$proof.sby > sby.log 2>&1); result=$$?; \
	  tail -n 2 $(FORMAL)/$$proof/sby.log; \
	  if test $$result -eq 0 && grep -q "DONE (PASS" $(FORMAL)/$$proof/sby.log; then \
	    echo "formal: $$proof proved"; \
	  else echo "formal: $$proof not proved (exit $$result)"; status=1; fi; \
	done; exit $$status

formal-fails:
	@status=0; for proof in $(PROOFS); do \
	  rm -rf $(FORMAL)/$${proof}_bad && mkdir -p $(FORMAL)/$${proof}_bad; \
	  python3 formal/$$proof.py --rtl $(RTL_DIR) --out $(FORMAL)/$${proof}_bad --bad \
	    || { echo "formal-fails: $$proof faulty copy not written"; status=1; continue; }; \
	  (cd $(FORMAL)/$${proof}_bad && timeout 900 $(SBY) -f $$proof.sby > sby.log 2>&1); result=$$?; \
	  tail -n 2 $(FORMAL)/$${proof}_bad/sby.log; \
	  if test $$result -eq 2 && grep -q "DONE (FAIL" $(FORMAL)/$${proof}_bad/sby.log \
	      && grep -q "failed assertion" $(FORMAL)/$${proof}_bad/sby.log; then \
	    echo "formal-fails: the faulty copy of $$proof fails the proof, as it must"; \
	  else echo "formal-fails: the faulty copy of $$proof was not refuted (exit $$result)"; status=1; fi; \
	done; exit $$status
