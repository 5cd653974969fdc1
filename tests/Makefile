# Project tests outside the sign-off bench, run from the repository root: make -C tests lanes8
# The runs here take the four-state simulator (tools/simulate.mk), which compiles the bench in
# seconds; sign-off runs the same bench in Verilator. BUILD holds their output.

ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/tests
SEED ?= 1

# Core clock period of the bench runs, passed last as sign-off does. Each period's runs have a
# folder of their own, and share the compiled images.
PERIOD_NS ?= 0.909
PERIOD_ARG = +period_ns=$(PERIOD_NS)
RUNS = $(BUILD)/period_$(PERIOD_NS)

include $(ROOT)/tools/simulate.mk

# The sources that the runs here take: the head's, or a patched copy
# (DESIGN_JSON=$(ROOT)/build/eco/src/design.json, which make eco-src writes).
DESIGN_JSON ?= $(ROOT)/design.json
design_list = $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')
RTL = $(addprefix $(ROOT)/,$(call design_list,files))
TB_DIR = $(ROOT)/$(patsubst %/,%,$(dir $(firstword $(shell cd $(ROOT) && python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["files"][0])'))))
MODELS = $(wildcard $(TB_DIR)/models/*.v)
RTL_SOURCE_DIR = $(patsubst %/,%,$(dir $(firstword $(RTL))))
bench_run = cd $(ROOT) && $(call simulate_bench,$(1),$(2),$(TB_DIR),$(BUILD)/cache,$(3))

.PHONY: lanes8 lanes8-all

# DR-02: output bundles per predecode bundle in pass-through at 8 lanes
lanes8:
	@mkdir -p $(RUNS)/lanes8
	$(call bench_run,$(RTL) $(MODELS) $(abspath lanes8/tekoa_lb_lanes8_tb.sv),tekoa_lb_lanes8_tb,+test=passthrough +seed=$(SEED) $(PERIOD_ARG)) \
	  | tee $(RUNS)/lanes8/passthrough.log
	@grep -q '^BENCH PASS' $(RUNS)/lanes8/passthrough.log

# Every run of the bench at 8 lanes, side by side
LANES8_RUNS := passthrough capture exit resident squash_replay squash_pass reset_core reset_apb reset_both \
  registers workload blocks

lanes8-all:
	@mkdir -p $(RUNS)/lanes8
	@for run in $(LANES8_RUNS); do \
	  { $(call bench_run,$(RTL) $(MODELS) $(abspath lanes8/tekoa_lb_lanes8_tb.sv),tekoa_lb_lanes8_tb,+test=$$run +seed=$(SEED) $(PERIOD_ARG)) \
	    > $(RUNS)/lanes8/$$run.log 2>&1; } & \
	done; wait; status=0; for run in $(LANES8_RUNS); do \
	  printf '%-14s %s\n' $$run "$$(grep '^BENCH' $(RUNS)/lanes8/$$run.log | tail -1)"; \
	  grep '^BENCH' $(RUNS)/lanes8/$$run.log | tail -1 | grep -q '^BENCH PASS' || status=1; \
	done; exit $$status

# The MIN_TRIP checks, which the registers run of the bench holds, run with that run's plusargs
# from the design description. The faulty copy of the RTL drops the floor from the predictor's
# usable check, and the run must fail on it with an error that names MIN_TRIP.
MIN_TRIP_RUN = $(shell cd $(ROOT) && python3 -c 'import json; print(next(a for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if a.split()[0] == "+test=registers"))')
BAD_RTL_DIR = $(RUNS)/min_trip_bad/rtl

.PHONY: min-trip min-trip-fails
min-trip:
	@mkdir -p $(RUNS)/min_trip
	@$(call bench_run,$(RTL) $(MODELS) $(TB_DIR)/tekoa_lb_tb.sv,tekoa_lb_tb,$(MIN_TRIP_RUN) $(PERIOD_ARG)) \
	  > $(RUNS)/min_trip/run.log 2>&1; status=$$?; \
	grep '^bench: .*MIN_TRIP cases\|^BENCH' $(RUNS)/min_trip/run.log | tail -2; \
	test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(RUNS)/min_trip/run.log \
	  && grep -q '^bench: 17 MIN_TRIP cases' $(RUNS)/min_trip/run.log \
	  && grep '^BENCH' $(RUNS)/min_trip/run.log | tail -1 | grep -q '^BENCH PASS' \
	  || { tail -5 $(RUNS)/min_trip/run.log; echo "min-trip: the run failed (exit $$status)"; exit 1; }

min-trip-fails:
	@rm -rf $(RUNS)/min_trip_bad && mkdir -p $(RUNS)/min_trip_bad
	@cp -r $(RTL_SOURCE_DIR) $(BAD_RTL_DIR)
	@patch -s -p1 -d $(RUNS)/min_trip_bad < cases/rtl/no_floor.patch \
	  || { echo "min-trip-fails: cases/rtl/no_floor.patch does not apply"; exit 1; }
	@$(call bench_run,$(patsubst $(RTL_SOURCE_DIR)/%,$(BAD_RTL_DIR)/%,$(RTL)) $(MODELS) $(TB_DIR)/tekoa_lb_tb.sv,tekoa_lb_tb,$(MIN_TRIP_RUN) $(PERIOD_ARG)) \
	  > $(RUNS)/min_trip_bad/run.log 2>&1; status=$$?; \
	grep '^BENCH' $(RUNS)/min_trip_bad/run.log | head -3; \
	if grep -q '^BENCH FAIL' $(RUNS)/min_trip_bad/run.log && grep -q '^BENCH ERROR.*MIN_TRIP' $(RUNS)/min_trip_bad/run.log; then \
	  echo "min-trip-fails: the run fails on the copy without the floor, as it must"; \
	else echo "min-trip-fails: the run did not fail on MIN_TRIP on the copy without the floor (exit $$status)"; exit 1; fi

# CTRL.NO_BLOCK. Four runs hold its checks, each with its count of NO_BLOCK cases (RUN:COUNT), and
# each faulty copy of rtl/ must fail the run named with it (FAULT:RUN) with an error that names
# NO_BLOCK. A copy named with two runs is built once and must fail both.
NO_BLOCK_BUILD ?= $(ROOT)/build/tests_noblock
NO_BLOCK_RUNS_DIR = $(NO_BLOCK_BUILD)/period_$(PERIOD_NS)
NO_BLOCK_RUNS := registers:1 blocks:3 reset_core:3 reset_apb:2
NO_BLOCK_FAULTS := no_block_ignored:blocks no_block_ignored:reset_apb no_block_apb_reset:reset_apb \
  no_block_decode:reset_core no_block_read:registers no_block_resend:reset_core no_block_sticky:blocks \
  no_block_held:blocks no_block_keep:blocks no_block_apb_sticky:registers no_block_finish:reset_core \
  no_block_abort:reset_core no_block_lookup:reset_apb

NO_BLOCK_BENCH = $(MODELS) $(TB_DIR)/tekoa_lb_tb.sv

# Starts RUN on the RTL of FOLDER (head, or a faulty copy) in the background, with its plusargs
# from the design description.
no_block_launch = args=$$(cd $(ROOT) && python3 -c 'import json, sys; print(next(a for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[1]))' $$run) && \
	  rtl=$$(if [ $$folder = head ]; then echo "$(RTL)"; else echo "$(RTL)" | sed "s|$(RTL_SOURCE_DIR)|$(NO_BLOCK_RUNS_DIR)/$$folder/rtl|g"; fi) && \
	  { cd $(ROOT) && $(call simulate_bench,$$rtl $(NO_BLOCK_BENCH),tekoa_lb_tb,$(TB_DIR),$(NO_BLOCK_BUILD)/cache,$$args $(PERIOD_ARG)) \
	    > $(NO_BLOCK_RUNS_DIR)/$$folder/$$run.log 2>&1; echo $$? > $(NO_BLOCK_RUNS_DIR)/$$folder/$$run.rc; } &

.PHONY: no-block no-block-fails
no-block:
	@mkdir -p $(NO_BLOCK_RUNS_DIR)/head
	@folder=head; for pair in $(NO_BLOCK_RUNS); do run=$${pair%:*}; $(no_block_launch) done; wait; \
	status=0; for pair in $(NO_BLOCK_RUNS); do \
	  run=$${pair%:*}; count=$${pair#*:}; log=$(NO_BLOCK_RUNS_DIR)/head/$$run.log; rc=$(NO_BLOCK_RUNS_DIR)/head/$$run.rc; \
	  printf '%-11s %s | %s\n' $$run "$$(grep '^bench: .*NO_BLOCK cases' $$log | tail -1)" "$$(grep '^BENCH' $$log | tail -1)"; \
	  test "$$(cat $$rc)" = 0 && ! grep -q '^BENCH FAIL' $$log && grep -q "^bench: $$count NO_BLOCK cases" $$log \
	    && grep '^BENCH' $$log | tail -1 | grep -q '^BENCH PASS' \
	    || { tail -5 $$log; echo "no-block: the $$run run failed (exit $$(cat $$rc))"; status=1; }; \
	done; exit $$status

no-block-fails:
	@for fault in $(sort $(foreach pair,$(NO_BLOCK_FAULTS),$(firstword $(subst :, ,$(pair))))); do \
	  rm -rf $(NO_BLOCK_RUNS_DIR)/$$fault && mkdir -p $(NO_BLOCK_RUNS_DIR)/$$fault && cp -r $(RTL_SOURCE_DIR) $(NO_BLOCK_RUNS_DIR)/$$fault/rtl \
	  && patch -s -p1 -d $(NO_BLOCK_RUNS_DIR)/$$fault < cases/rtl/$$fault.patch \
	  || { echo "no-block-fails: cases/rtl/$$fault.patch does not apply"; exit 1; }; \
	done
	@for pair in $(NO_BLOCK_FAULTS); do folder=$${pair%:*}; run=$${pair#*:}; $(no_block_launch) done; wait; \
	status=0; for pair in $(NO_BLOCK_FAULTS); do \
	  fault=$${pair%:*}; run=$${pair#*:}; log=$(NO_BLOCK_RUNS_DIR)/$$fault/$$run.log; rc=$(NO_BLOCK_RUNS_DIR)/$$fault/$$run.rc; \
	  if grep -q '^BENCH FAIL' $$log && grep -q '^BENCH ERROR.*NO_BLOCK' $$log; then \
	    printf '%-19s %-10s %s\n' $$fault $$run "$$(grep -m1 '^BENCH ERROR.*NO_BLOCK' $$log | cut -c1-150)"; \
	  else echo "no-block-fails: the $$run run did not fail on NO_BLOCK with $$fault (exit $$(cat $$rc))"; status=1; fi; \
	done; exit $$status

# Windows that the testbench derives from the core clock's period. Each faulty copy takes one
# such figure late by a fixed number of cycles, beyond the window at 0.833 and at 0.909 ns, and
# must fail the run named with it (FAULT:RUN) with an error that names the window's subject.
WINDOW_FAULTS := apb_reset_late:reset_apb floor_late:registers no_block_apb_late:reset_apb \
  no_block_resend_late:reset_core
window_subject_apb_reset_late := sent while the core has replay disabled
window_subject_floor_late := MIN_TRIP
window_subject_no_block_apb_late := NO_BLOCK
window_subject_no_block_resend_late := NO_BLOCK
WINDOW_BUILD = $(RUNS)/windows

window_plusargs = python3 -c 'import json, sys; print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[2]))'
window_rtl = python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))'

define window_verdict
	log=$(WINDOW_BUILD)/$(1)/run.log; \
	if grep -q '^BENCH FAIL' $$log && grep -q '^BENCH ERROR.*$(window_subject_$(1))' $$log; then \
	  printf '%-21s %-10s %s\n' $(1) $(2) "$$(grep -m1 '^BENCH ERROR.*$(window_subject_$(1))' $$log | cut -c1-150)"; \
	else echo "window-fails: the $(2) run did not fail on $(1) (exit $$(cat $(WINDOW_BUILD)/$(1)/run.rc))"; status=1; fi;
endef

.PHONY: window-fails
window-fails:
	@rm -rf $(WINDOW_BUILD) && mkdir -p $(WINDOW_BUILD)
	@for entry in $(WINDOW_FAULTS); do \
	  fault=$${entry%%:*}; run=$${entry##*:}; \
	  copy=$(WINDOW_BUILD)/$$fault; mkdir -p $$copy && cp -r $(RTL_SOURCE_DIR) $$copy/rtl \
	    && patch -s -p1 -d $$copy < cases/windows/$$fault.patch \
	    || { echo "window-fails: cases/windows/$$fault.patch does not apply"; exit 1; }; \
	  args=$$(cd $(ROOT) && $(window_plusargs) $(DESIGN_JSON) $$run) && rtl=$$(cd $(ROOT) && $(window_rtl) $(DESIGN_JSON) $$copy/rtl) \
	    || { echo "window-fails: no $$run run in $(DESIGN_JSON)"; exit 1; }; \
	  { cd $(ROOT) && $(call simulate_bench,$$rtl $(MODELS) $(TB_DIR)/tekoa_lb_tb.sv,tekoa_lb_tb,$(TB_DIR),$(BUILD)/cache,$$args $(PERIOD_ARG)) \
	    > $$copy/run.log 2>&1; echo $$? > $$copy/run.rc; } & \
	done; wait
	@status=0; $(foreach entry,$(WINDOW_FAULTS),$(call window_verdict,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))) \
	exit $$status

# Proofs by k-induction from reset (see formal/*.py). The first two stand behind surviving
# mutants, and output_select compares the output stage with release 1.4's (formal/reference/):
#   issue_head     no head bundle is held outside pass-through mode, so the issue stage's
#                  head pop does not depend on its mode term
#   bank15_copy_b  no lane selects copy B of body-store bank 15, so that macro's data reaches
#                  no output
#   output_select  the bundle registers select on the unflushed replay valid under the same
#                  gate, so every output of the stage is unchanged
# Each proof has a faulty copy that must fail it with a trace from reset. RTL_DIR can point at
# another copy of the sources, such as the patched one of an ECO.
SBY ?= sby
FORMAL := $(BUILD)/formal
RTL_DIR ?= $(ROOT)/rtl
PROOFS := issue_head bank15_copy_b output_select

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

include directed/directed.mk
