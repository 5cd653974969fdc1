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

# Proof that no head bundle is held outside pass-through mode, which shows that the issue
# stage's head pop does not depend on its mode term (see formal/issue_head.py). The faulty
# copy, whose input stage accepts in any mode, must fail it with a trace from reset.
SBY ?= sby
FORMAL := $(BUILD)/formal

.PHONY: formal formal-fails
formal:
	@rm -rf $(FORMAL)/issue_head && mkdir -p $(FORMAL)/issue_head
	@python3 formal/issue_head.py --rtl $(ROOT)/rtl --out $(FORMAL)/issue_head
	@cd $(FORMAL)/issue_head && timeout 900 $(SBY) -f issue_head.sby > sby.log 2>&1; status=$$?; \
	tail -2 sby.log; test $$status -eq 0 && grep -q "DONE (PASS" sby.log \
	  || { echo "formal: issue_head not proved (exit $$status)"; exit 1; }

formal-fails:
	@rm -rf $(FORMAL)/issue_head_bad && mkdir -p $(FORMAL)/issue_head_bad
	@python3 formal/issue_head.py --rtl $(ROOT)/rtl --out $(FORMAL)/issue_head_bad --bad
	@cd $(FORMAL)/issue_head_bad && timeout 900 $(SBY) -f issue_head.sby > sby.log 2>&1; status=$$?; \
	tail -2 sby.log; test $$status -eq 2 && grep -q "DONE (FAIL" sby.log && grep -q "failed assertion" sby.log \
	  || { echo "formal-fails: the faulty copy was not refuted (exit $$status)"; exit 1; }; \
	echo "formal-fails: the faulty copy fails the proof, as it must"
