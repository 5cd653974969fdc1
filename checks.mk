# The project's own checks of the targets that sign-off does not measure

include tools/simulate.mk

FLOW ?= build/flow
PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := build/checks
BAD := $(CHECKS)/bad
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Limits from the Tekoa-LB requirements, Targets
CLOCK_INSERTION_PS := 380
CLOCK_SKEW_PS := 60
# Derived in the Tekoa-LB plan, Clock tree
CLOCK_GATE_REACH_UM := 70
MACRO_CLOCK_OFFSET_PS := 20
HOLD_AREA_PCT := 7
SLVT_PCT := 32
START_UTILIZATION_PCT := 62
# The outline is cut from whole rows and sites, so the start is held to the target rounded to a percent.
START_UTILIZATION_TOLERANCE := 0.5

# Inputs, the final layout unless given (make checks FINAL=build/flow/3_place)
FINAL ?= $(FLOW)/6_final
CLOCK_DEF ?= $(FINAL).def
CLOCK_SPEF_SLOW ?= $(wildcard $(basename $(CLOCK_DEF)).slow.spef)
CLOCK_SPEF_FAST ?= $(wildcard $(basename $(CLOCK_DEF)).fast.spef)
# A layout without SPEF files is judged on parasitics estimated from placement only with CLOCK_ESTIMATE=yes.
CLOCK_ESTIMATE ?=
CLOCK_SDC ?= constraints/tekoa_lb_1200mhz.func.sdc
HOLD_DEF ?= $(FINAL).def
VT_DEF ?= $(FINAL).def
START_DEF ?= $(FLOW)/2_grid.def
FINAL_DEF ?= $(FINAL).def
SCAN_NETLIST ?= $(FINAL).v
SPARE_DEF ?= $(FINAL).def
# The bad inputs take the netlist beside the DEF, so the two are named alike.
SPARE_NETLIST ?= $(basename $(SPARE_DEF)).v
XPROP_RTL ?= rtl

# Outputs
CLOCK_OUT ?= $(CHECKS)/clock
SCAN_OUT ?= $(CHECKS)/scan
XPROP_OUT ?= $(CHECKS)/xprop

# Hold repair names its cells hold_STAGE_N (flow/settings.tcl, name_hold_cells); delay cells count wherever they stand.
HOLD_NAMES ?= hold_*
HOLD_MASTERS ?= HB[0-9]*

MACRO_MODELS := tb/models/fakeram_32x46.v tb/models/fakeram7_256x34.v
RTL_MODELS := tb/models/ICGx2_ASAP7_75t_L.v $(MACRO_MODELS)

CHECK_TARGETS := check-clock check-hold-buffers check-vt check-utilization check-scan-shift check-xprop check-spares

.PHONY: checks checks-fail $(CHECK_TARGETS) $(CHECK_TARGETS:%=%-fails)

# Every check runs, and the target fails if any one did.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do $(CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "all checks passed"

checks-fail:
	@failed=""; \
	for check in $(CHECK_TARGETS:%=%-fails); do $(CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks passed or could not judge a bad input:$$failed"; exit 1; fi; \
	echo "every check failed its bad input"

# Clock insertion delay, skew and gate reach, and the clock report. Each corner has a session of its own, and the
# two run side by side on four threads each.
CLOCK_SESSIONS := clock-session-slow clock-session-fast

check-clock:
	@mkdir -p $(CLOCK_OUT)
	@$(CHECK_MAKE) -j2 -O $(CLOCK_SESSIONS)
	$(PYTHON) scripts/check_clock.py --def $(CLOCK_DEF) --platform $(PLATFORM_DIR) --sessions $(CLOCK_OUT) \
	  --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS) --gate-reach-um $(CLOCK_GATE_REACH_UM) \
	  --macro-offset-ps $(MACRO_CLOCK_OFFSET_PS) --report $(CLOCK_OUT)

.PHONY: $(CLOCK_SESSIONS)
clock-session-slow: CLOCK_SPEF = $(CLOCK_SPEF_SLOW)
clock-session-fast: CLOCK_SPEF = $(CLOCK_SPEF_FAST)
$(CLOCK_SESSIONS): clock-session-%:
	@rm -f $(CLOCK_OUT)/*_$*.csv
	CLOCK_CORNER=$* CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_OUT=$(CLOCK_OUT) \
	CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) CLOCK_THREADS=4 FLOW_DIR=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/clock_arrivals.tcl > $(CLOCK_OUT)/session_$*.log 2>&1 \
	  || { tail -5 $(CLOCK_OUT)/session_$*.log; echo "FAIL clock tree: could not be judged, the $* session stopped"; exit 1; }
	@tail -1 $(CLOCK_OUT)/session_$*.log

check-hold-buffers:
	$(PYTHON) scripts/check_hold_buffers.py --def $(HOLD_DEF) --platform $(PLATFORM_DIR) \
	  --names $(foreach name,$(HOLD_NAMES),'$(name)') --masters $(foreach name,$(HOLD_MASTERS),'$(name)') \
	  --limit-pct $(HOLD_AREA_PCT)

check-vt:
	$(PYTHON) scripts/check_vt.py --def $(VT_DEF) --platform $(PLATFORM_DIR) --limit-pct $(SLVT_PCT)

check-utilization:
	$(PYTHON) scripts/check_utilization.py --start $(START_DEF) --final $(FINAL_DEF) --platform $(PLATFORM_DIR) \
	  --target-pct $(START_UTILIZATION_PCT) --tolerance-pct $(START_UTILIZATION_TOLERANCE)

# Spare groups of the base layout
check-spares:
	$(PYTHON) scripts/check_spares.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --platform $(PLATFORM_DIR) \
	  --settings flow/settings.tcl

# Runs a bench in its folder and takes its verdict only from a PASS line and a clean exit.
define run_bench
	@cd $(1) && $(call $(3),files.f,$(2)) > sim.log 2>&1; status=$$?; \
	grep -h "^chain\|^PASS\|^FAIL" sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS" sim.log; then \
	  grep -q "^FAIL" sim.log || { tail -5 sim.log; echo "FAIL $(4): could not be judged, no verdict in $(1)/sim.log"; }; \
	  exit 1; \
	fi
endef

check-scan-shift:
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --platform $(PLATFORM_DIR) \
	  --models $(MACRO_MODELS) --bench scripts/scan_shift_tb.sv --out $(SCAN_OUT)
	$(call run_bench,$(SCAN_OUT),scan_shift_tb,simulate_netlist,scan shift)

check-xprop:
	@mkdir -p $(XPROP_OUT)
	@test -n "$(SYNTH_FILES)" || { echo "FAIL xprop: could not be judged, design.json lists no sources"; exit 1; }
	@printf '%s\n' $(abspath $(patsubst rtl/%,$(XPROP_RTL)/%,$(SYNTH_FILES)) $(RTL_MODELS) scripts/xprop_tb.sv) \
	  > $(XPROP_OUT)/files.f
	$(call run_bench,$(XPROP_OUT),xprop_tb,simulate,xprop)

# Each check on a copy of its input with one known fault. The target passes only where the check fails by its
# own verdict, not because it could not read the input.
define expect_fail
	@mkdir -p $(BAD)
	@$(PYTHON) tests/cases/checks/bad_inputs.py $(2) $(3) $(4)
	@if $(CHECK_MAKE) $(1) $(5) > $(BAD)/$(1).log 2>&1; then \
	  cat $(BAD)/$(1).log; echo "FAIL $(1) passed a bad input"; exit 1; fi
	@if grep -q "^FAIL[^:]*: could not be judged" $(BAD)/$(1).log || ! grep -q "^FAIL" $(BAD)/$(1).log; then \
	  cat $(BAD)/$(1).log; echo "FAIL $(1) did not judge its bad input"; exit 1; fi
	@grep -h "^FAIL" $(BAD)/$(1).log | cut -c1-300; echo "PASS $(1) failed its bad input, as it must"
endef

# Both bad layouts gain nets that the SPEF does not hold, so their parasitics are estimated. The present layout
# may fail on its own, so each bad run must also fail for the fault that was put in.
check-clock-fails:
	$(call expect_fail,check-clock,clock,$(CLOCK_DEF),$(BAD)/clock.def,CLOCK_DEF=$(BAD)/clock.def CLOCK_SPEF_SLOW= CLOCK_SPEF_FAST= CLOCK_ESTIMATE=yes CLOCK_OUT=$(BAD)/clock)
	@grep -q "^FAIL clock tree: .*clk insertion" $(BAD)/check-clock.log \
	  || { echo "FAIL check-clock did not fail on the delay cells before a macro"; exit 1; }
	$(call expect_fail,check-clock,clock_reach,$(CLOCK_DEF),$(BAD)/clock_reach.def,CLOCK_DEF=$(BAD)/clock_reach.def CLOCK_SPEF_SLOW= CLOCK_SPEF_FAST= CLOCK_ESTIMATE=yes CLOCK_OUT=$(BAD)/clock_reach)
	@grep -q "^FAIL clock tree: .*_clone1 (clone of [^)]*) reaches" $(BAD)/check-clock.log \
	  || { echo "FAIL check-clock did not fail on the far clone of a clock gate"; exit 1; }
	$(call expect_fail,check-clock,clock_macro,$(CLOCK_DEF),$(BAD)/clock_macro.def,CLOCK_DEF=$(BAD)/clock_macro.def CLOCK_SPEF_SLOW= CLOCK_SPEF_FAST= CLOCK_ESTIMATE=yes CLOCK_OUT=$(BAD)/clock_macro)
	@grep -q "^FAIL clock tree: .*g_bank\[0\]\.u_copy_a\.u_ram clock [0-9.]* ps after the mean of its flops" $(BAD)/check-clock.log \
	  || { echo "FAIL check-clock did not fail on a macro clock moved late"; exit 1; }

check-hold-buffers-fails:
	$(call expect_fail,check-hold-buffers,hold,$(HOLD_DEF),$(BAD)/hold.def,HOLD_DEF=$(BAD)/hold.def)

check-vt-fails:
	$(call expect_fail,check-vt,vt,$(VT_DEF),$(BAD)/vt.def,VT_DEF=$(BAD)/vt.def)

check-utilization-fails:
	$(call expect_fail,check-utilization,utilization,$(START_DEF),$(BAD)/start.def,START_DEF=$(BAD)/start.def)

check-scan-shift-fails:
	$(call expect_fail,check-scan-shift,scan,$(SCAN_NETLIST),$(BAD)/scan.v,SCAN_NETLIST=$(BAD)/scan.v SCAN_OUT=$(BAD)/scan)
	$(call expect_fail,check-scan-shift,scan_spares,$(SCAN_NETLIST),$(BAD)/scan_spares.v,SCAN_NETLIST=$(BAD)/scan_spares.v SCAN_OUT=$(BAD)/scan_spares)
	@grep -q "^FAIL scan chains traced: .*spare flops in a chain of another clock" $(BAD)/check-scan-shift.log \
	  || { echo "FAIL check-scan-shift did not fail on a spare flop in a chain of the other clock"; exit 1; }

check-spares-fails:
	$(call expect_fail,check-spares,spares,$(SPARE_DEF),$(BAD)/spares.def,SPARE_DEF=$(BAD)/spares.def)
	@grep -q "^FAIL spare groups: .*spare_[0-9]*_[0-9]* holds 0 xor of 1" $(BAD)/check-spares.log \
	  || { echo "FAIL check-spares did not fail on a group without its XOR"; exit 1; }
	$(call expect_fail,check-spares,spares_reach,$(SPARE_DEF),$(BAD)/spares_reach.def,SPARE_DEF=$(BAD)/spares_reach.def)
	@grep -q "^FAIL spare reach: [0-9]* of [0-9]* logic cells lie beyond" $(BAD)/check-spares.log \
	  || { echo "FAIL check-spares did not fail on the cells left without a group"; exit 1; }
	$(call expect_fail,check-spares,spares_sync,$(SPARE_DEF),$(BAD)/spares_sync.def,SPARE_DEF=$(BAD)/spares_sync.def)
	@grep -q "^FAIL spare clocks: .*spare_[0-9]*_[0-9]* is on apb_pclk .* only [0-9.]* um from the synchronizer stage" \
	  $(BAD)/check-spares.log || { echo "FAIL check-spares did not fail on a group on apb_pclk beside a synchronizer alone"; exit 1; }

check-xprop-fails:
	$(call expect_fail,check-xprop,xprop,$(XPROP_RTL),$(BAD)/rtl,XPROP_RTL=$(BAD)/rtl XPROP_OUT=$(BAD)/xprop)

# Clock pin slew at TT of the SRAMs, flops and clock gates on the final layout (a report, not a check)
.PHONY: report-clock-slew
report-clock-slew:
	@mkdir -p $(CHECKS)
	SLEW_DEF=$(CLOCK_DEF) SLEW_SPEF=$(CLOCK_SPEF_SLOW) SLEW_SDC=$(CLOCK_SDC) FLOW_DIR=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/clock_pin_slew.tcl > $(CHECKS)/clock_pin_slew.log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_pin_slew.log; exit 1; }
	@grep -A40 "^TT clock pin slew" $(CHECKS)/clock_pin_slew.log | head -45

# Hold cells of the final layout by the kind of path they delay (a report, not a check)
.PHONY: report-hold-classes
report-hold-classes:
	@mkdir -p $(CHECKS)
	HOLD_DEF=$(HOLD_DEF) HOLD_OUT=$(CHECKS)/hold_classes.csv FLOW_DIR=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/hold_cell_classes.tcl > $(CHECKS)/hold_classes.log 2>&1 \
	  || { tail -5 $(CHECKS)/hold_classes.log; exit 1; }
	@grep -A8 "^hold cells:" $(CHECKS)/hold_classes.log
