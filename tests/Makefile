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
