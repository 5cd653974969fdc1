# Directed runs of the lookup-block and capture-liveness rules, included by tests/Makefile

# block_again checks that a loop already held takes no second lookup block (Tekoa-LB interface,
# Training), block_write that a held loop blocked again in the cycle of its trainer write
# displaces no other loop (same section), and live_fresh that a loop slot is live only while a
# replay bundle that reads it is outstanding (Tekoa-LB interface, Capture). Each runs at 16 and
# 8 lanes and at the core period PERIOD_NS, on a testbench of its own, because the sign-off
# bench's back end cannot send redirecting squashes of chosen replay bundles.
DIRECTED_DIR := $(ROOT)/tests/directed
DIRECTED_BUILD = $(BUILD)/directed
DIRECTED_RUNS_DIR = $(DIRECTED_BUILD)/period_$(PERIOD_NS)
DIRECTED_TOPS := tekoa_lb_directed_tb tekoa_lb_directed_lanes8_tb
DIRECTED_TESTS := block_again block_write live_fresh

# Each faulty copy of rtl/ must fail the run named with it (FAULT:RUN) at both lane counts, with an
# error from each form of the run. The errors are regular expressions, with '.' for a space.
DIRECTED_FAULTS := block_again:block_again block_write:block_write live_stale:live_fresh
directed_errors_block_again := blocked.loop.B. blocked.loop.C[1-8].
directed_errors_block_write := blocked.loop.L[1-7].
directed_errors_live_stale := live:.X.was.not.captured live:.E[1-8].was.captured.again

# Starts TEST on the top TOP over the sources RTL in the background, and writes its log and exit
# status to FOLDER
#   $(call directed_launch,FOLDER,RTL,TOP,TEST)
directed_launch = { cd $(ROOT) && $(call simulate_bench,$(2) $(MODELS) $(DIRECTED_DIR)/$(3).sv,$(3),$(DIRECTED_DIR),$(DIRECTED_BUILD)/cache,+test=$(4) $(PERIOD_ARG)) \
	  > $(1)/$(3).$(4).log 2>&1; echo $$? > $(1)/$(3).$(4).rc; } &

directed_copy_rtl = $(patsubst $(RTL_SOURCE_DIR)/%,$(DIRECTED_RUNS_DIR)/$(1)/rtl/%,$(RTL))

define directed_verdict
	for top in $(DIRECTED_TOPS); do \
	  log=$(DIRECTED_RUNS_DIR)/$(1)/$$top.$(2).log; found=1; \
	  grep -q '^BENCH FAIL' $$log && ! grep -q 'watchdog' $$log || found=0; \
	  $(foreach error,$(directed_errors_$(1)),grep -q '^BENCH ERROR.*$(error)' $$log || found=0;) \
	  if [ $$found = 1 ]; then \
	    $(foreach error,$(directed_errors_$(1)),printf '%-12s %-28s %s\n' $(1) $$top "$$(grep -m1 '^BENCH ERROR.*$(error)' $$log | cut -c1-150)";) \
	  else echo "directed-fails: the $(2) run of $$top did not fail on $(1) with an error from each form (exit $$(cat $(DIRECTED_RUNS_DIR)/$(1)/$$top.$(2).rc))"; status=1; fi; \
	done;
endef

.PHONY: directed directed-fails
directed:
	@rm -rf $(DIRECTED_RUNS_DIR)/head && mkdir -p $(DIRECTED_RUNS_DIR)/head
	@$(foreach top,$(DIRECTED_TOPS),$(foreach test,$(DIRECTED_TESTS),$(call directed_launch,$(DIRECTED_RUNS_DIR)/head,$(RTL),$(top),$(test)))) wait; \
	status=0; for top in $(DIRECTED_TOPS); do for test in $(DIRECTED_TESTS); do \
	  log=$(DIRECTED_RUNS_DIR)/head/$$top.$$test.log; rc=$(DIRECTED_RUNS_DIR)/head/$$top.$$test.rc; \
	  printf '%-28s %-12s %s\n' $$top $$test "$$(grep '^BENCH' $$log | tail -1)"; \
	  test "$$(cat $$rc)" = 0 && ! grep -q '^BENCH FAIL' $$log && grep '^BENCH' $$log | tail -1 | grep -q '^BENCH PASS' \
	    || { grep '^BENCH ERROR' $$log | head -5; tail -3 $$log; echo "directed: the $$test run of $$top failed (exit $$(cat $$rc))"; status=1; }; \
	done; done; exit $$status

directed-fails:
	@for pair in $(DIRECTED_FAULTS); do fault=$${pair%:*}; \
	  rm -rf $(DIRECTED_RUNS_DIR)/$$fault && mkdir -p $(DIRECTED_RUNS_DIR)/$$fault && cp -r $(RTL_SOURCE_DIR) $(DIRECTED_RUNS_DIR)/$$fault/rtl \
	  && patch -s -p1 -d $(DIRECTED_RUNS_DIR)/$$fault < $(ROOT)/tests/cases/rtl/$$fault.patch \
	  || { echo "directed-fails: cases/rtl/$$fault.patch does not apply"; exit 1; }; \
	done
	@$(foreach pair,$(DIRECTED_FAULTS),$(foreach top,$(DIRECTED_TOPS),$(call directed_launch,$(DIRECTED_RUNS_DIR)/$(word 1,$(subst :, ,$(pair))),$(call directed_copy_rtl,$(word 1,$(subst :, ,$(pair)))),$(top),$(word 2,$(subst :, ,$(pair)))))) wait; \
	status=0; $(foreach pair,$(DIRECTED_FAULTS),$(call directed_verdict,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))) \
	exit $$status
