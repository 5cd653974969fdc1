# Tekoa-LB build

include tools/tools.mk

DESIGN := tekoa_lb
FLOW ?= build/flow
NETLIST ?= $(SYNTH_NETLIST)
# The flow implements against the 1.2 GHz grade, whose limits are as tight or tighter than
# the 1.1 GHz grade's everywhere; the 1.1 GHz grade signs off the same layout.
SDC ?= constraints/$(DESIGN)_1200mhz.func.sdc
# The functional constraints source the others beside them.
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
CONVERT ?= convert
# The outline frozen at RTL freeze (written by flow/outline.py); OUTLINE= sizes it afresh
OUTLINE ?= flow/outline_frozen.json

export FLOW_DIR := $(FLOW)
export NETLIST SDC PLATFORM_DIR

STAMP := $(PYTHON) flow/stamp.py
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
SETTINGS := flow/settings.tcl flow/flowlib.py $(PNR_OPTIONS) PLATFORM_DIR=$(PLATFORM_DIR) "PNR=$(PNR) $(PNR_VERSION)"

.PHONY: floorplan grid place cts route final gds picture-routed picture-spares ir-estimate picture check-floorplan \
	check-floorplan-fails FORCE
.DELETE_ON_ERROR:

FORCE:

floorplan: $(FLOW)/1_floorplan.odb
grid: $(FLOW)/2_grid.odb
place: $(FLOW)/3_place.odb
cts: $(FLOW)/4_cts.odb
# A routed design is one that the ECO rounds have closed.
route: $(FLOW)/6_1_eco.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds
picture-routed: doc/layout_routed.png

# Runs one stage of the router, with its log and wall time in $(FLOW)/logs.
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "== $(1)"
	@start=$$(date +%s.%N); \
	$(PNR) -exit -no_init -log $(FLOW)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW)/logs/$(1).log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "$(1): %.1f s\n", end - start }' \
	  | tee $(FLOW)/logs/$(1).time
endef

$(FLOW):
	@mkdir -p $@

# Floorplan: outline, macros, pins and the scan flop swap
$(FLOW)/1_floorplan.digest: $(NETLIST) FORCE | $(FLOW)
	@$(STAMP) $@ $(NETLIST) $(SDC_FILES) $(SETTINGS) OUTLINE=$(OUTLINE) $(OUTLINE) flow/1_floorplan.tcl \
	  flow/outline.py flow/pins.py flow/macros.tcl flow/scan_swap.tcl

$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.digest
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --settings flow/settings.tcl \
	  --json $(FLOW)/outline.json --tcl $(FLOW)/outline.tcl $(if $(OUTLINE),--frozen $(OUTLINE))
	$(PYTHON) flow/pins.py --netlist $(NETLIST) --settings flow/settings.tcl \
	  --outline $(FLOW)/outline.json --tcl $(FLOW)/pins.tcl
	$(call run_stage,1_floorplan)

# Taps and power grid
$(FLOW)/2_grid.digest: $(FLOW)/1_floorplan.digest FORCE
	@$(STAMP) $@ $< flow/2_grid.tcl flow/pdn.tcl

$(FLOW)/2_grid.odb: $(FLOW)/2_grid.digest $(FLOW)/1_floorplan.odb
	$(call run_stage,2_grid)

# Global placement, scan chains, repair and detailed placement
$(FLOW)/3_place.digest: $(FLOW)/2_grid.digest FORCE
	@$(STAMP) $@ $< flow/3_place.tcl flow/address_registers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl

$(FLOW)/3_place.odb: $(FLOW)/3_place.digest $(FLOW)/2_grid.odb
	$(call run_stage,3_place)

# Clock tree, SRAM clock tuning, the scan enable tree, setup and hold repair, and input buffers
$(FLOW)/4_cts.digest: $(FLOW)/3_place.digest FORCE
	@$(STAMP) $@ $< flow/4_cts.tcl flow/clock_gate_clones.tcl flow/scan_enable_tree.tcl flow/port_buffers.tcl

$(FLOW)/4_cts.odb: $(FLOW)/4_cts.digest $(FLOW)/3_place.odb
	$(call run_stage,4_cts)

# Global route and repair on it, which stops short of a route that misses by far
$(FLOW)/5_1_global_route.digest: $(FLOW)/4_cts.digest FORCE
	@$(STAMP) $@ $< flow/5_1_global_route.tcl

$(FLOW)/5_1_global_route.odb: $(FLOW)/5_1_global_route.digest $(FLOW)/4_cts.odb
	$(call run_stage,5_1_global_route)

# Detailed route and fill
$(FLOW)/5_route.digest: $(FLOW)/5_1_global_route.digest FORCE
	@$(STAMP) $@ $< flow/5_route.tcl

$(FLOW)/5_route.odb: $(FLOW)/5_route.digest $(FLOW)/5_1_global_route.odb
	$(call run_stage,5_route)

# ECO round on the routed design for what extraction still shows
$(FLOW)/6_1_eco.digest: $(FLOW)/5_route.digest FORCE
	@$(STAMP) $@ $< flow/6_1_eco.tcl flow/port_buffers.tcl

$(FLOW)/6_1_eco.odb: $(FLOW)/6_1_eco.digest $(FLOW)/5_route.odb
	$(call run_stage,6_1_eco)

# Final database, netlist, parasitics and sign-off corner reports
$(FLOW)/6_final.digest: $(FLOW)/6_1_eco.digest FORCE
	@$(STAMP) $@ $< flow/6_final.tcl

$(FLOW)/6_final.odb: $(FLOW)/6_final.digest $(FLOW)/6_1_eco.odb
	$(call run_stage,6_final)

# Written by the stage that writes the database. Without the empty recipe, make would not
# see them change, and the GDS and the picture stayed stale after a new route.
$(FLOW)/1_floorplan.def: $(FLOW)/1_floorplan.odb ;
$(FLOW)/2_grid.def: $(FLOW)/2_grid.odb ;
$(FLOW)/3_place.def: $(FLOW)/3_place.odb ;
$(FLOW)/4_cts.def: $(FLOW)/4_cts.odb ;
$(FLOW)/5_route.def: $(FLOW)/5_route.odb ;
$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.slow.spef $(FLOW)/6_final.fast.spef: $(FLOW)/6_final.odb ;

# GDS: the cells' layouts merged into the routed DEF
KLAYOUT ?= klayout
$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/gds_merge.py
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd allow_empty='fakeram.*' \
	  -r flow/gds_merge.py > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }
	@tail -3 $(FLOW)/logs/gds.log

# Static IR drop of the placed design, with the specification's macro power
ir-estimate: $(FLOW)/3_place.odb
	$(call run_stage,ir_estimate)
	@grep -h "^Net\|Total power\|Worstcase IR\|Percentage" $(FLOW)/logs/ir_estimate.log

# Layout picture for the documents
picture: doc/layout_placed.png

doc/layout_placed.png: $(FLOW)/3_place.def flow/picture.tcl
	@mkdir -p doc
	PICTURE_DEF=$< PICTURE=$(FLOW)/layout_placed_large.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads 8 -log $(FLOW)/logs/picture.log flow/picture.tcl > /dev/null
	$(CONVERT) $(FLOW)/layout_placed_large.png -resize 700x -colors 64 $@

# Spare groups on the routed layout, by clock, with the macros and the APB register file, and
# the spares that an ECO took into use framed (SPARES_USED names them)
picture-spares: doc/layout_spares.png
SPARES_USED ?=

doc/layout_spares.png: $(FLOW)/6_final.def $(FLOW)/6_final.v scripts/spare_picture.py scripts/check_spares.py $(SPARES_USED)
	$(PYTHON) scripts/spare_picture.py --def $(FLOW)/6_final.def --netlist $(FLOW)/6_final.v --platform $(PLATFORM_DIR) \
	  --svg $(FLOW)/layout_spares.svg $(if $(SPARES_USED),--used $(SPARES_USED))
	$(CONVERT) $(FLOW)/layout_spares.svg -resize 700x -colors 64 $@

doc/layout_routed.png: $(FLOW)/6_final.def flow/picture.tcl
	@mkdir -p doc
	PICTURE_DEF=$< PICTURE=$(FLOW)/layout_routed_large.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads 8 -log $(FLOW)/logs/picture_routed.log flow/picture.tcl > /dev/null
	$(CONVERT) $(FLOW)/layout_routed_large.png -resize 700x -colors 64 $@

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	--platform $(PLATFORM_DIR) --pdn flow/pdn.tcl

check-floorplan: $(FLOW)/3_place.def $(FLOW)/2_grid.def
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/2_grid.def --placed $(FLOW)/3_place.def

# The check must fail on a placed design with known faults, each in its own check, and
# must not crash on it.
check-floorplan-fails: $(FLOW)/3_place.def $(FLOW)/2_grid.def
	@mkdir -p $(FLOW)/bad
	$(PYTHON) tests/cases/bad_floorplan.py $(FLOW)/2_grid.def $(FLOW)/bad/2_grid.def \
	  $(FLOW)/3_place.def $(FLOW)/bad/3_place.def > $(FLOW)/bad/expected
	@status=0; $(CHECK_FLOORPLAN) --floorplan $(FLOW)/bad/2_grid.def --placed $(FLOW)/bad/3_place.def \
	  > $(FLOW)/bad/check.log 2>&1 || status=$$?; \
	cat $(FLOW)/bad/check.log; \
	test $$status -eq 1 || { echo "check_floorplan ended with $$status, not 1"; exit 1; }; \
	while read -r check; do \
	  grep -q "^FAIL $$check:" $(FLOW)/bad/check.log || { echo "check_floorplan missed: $$check"; exit 1; }; \
	done < $(FLOW)/bad/expected; \
	echo "check_floorplan failed the faulty layout on every planted fault"

# Sign-off of the release: every result rebuilt from the sources as far as GDS, the pictures and
# both grades' hand-off views, then the sign-off command with each grade's configuration on the
# one layout, each grade's replay window, the project's own checks, the floorplan and spare
# checks, the equivalence of the routed netlist with the RTL, the proofs, the NO_BLOCK runs, and
# last every bad-input target, each of which must fail its bad input. Each step runs even when
# another fails, and any failure fails the target. SIGNOFF_ARGS=--record also writes each
# grade's rows of runs/signoff.csv, and SIGNOFF_ARGS=--release is the release run, which
# compares its figures with that file, so the file must come from a recorded run of the same
# sources.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_DIR := build/signoff
BAD_INPUT_TARGETS := checks-fail check-floorplan-fails equiv-clones-fails views-fails formal-fails \
	no-block-fails window-fails min-trip-fails directed-fails

.PHONY: signoff signoff-replay bad-inputs
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(FLOW)/6_final.gds $(FLOW)/6_final.v
	$(MAKE) --no-print-directory picture-routed picture-spares design-1200mhz
	$(MAKE) --no-print-directory views-grades
	@status=0; for grade in $(GRADES); do \
	  $(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$$grade.toml $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)_$$grade.log 2>&1 || status=1; \
	  echo "== $$grade"; tail -4 $(SIGNOFF_DIR)_$$grade.log; \
	done; \
	$(MAKE) --no-print-directory signoff-replay || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_SDC=$(GRADE_SDC_$(DESIGN)) CLOCK_OUT=$(CHECKS)/clock_$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory equiv || status=1; \
	$(MAKE) --no-print-directory -C tests formal || status=1; \
	for period in 0.909 0.833; do \
	  $(MAKE) --no-print-directory -C tests no-block min-trip directed PERIOD_NS=$$period || status=1; done; \
	$(MAKE) --no-print-directory bad-inputs || status=1; \
	exit $$status

# Power and static drop over the workload's replay window alone, where both copies of every
# bank can be enabled every cycle, at each grade. Each runs after the whole runs, into its own
# folder.
signoff-replay:
	@status=0; for grade in $(GRADES); do \
	  $(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$${grade}_replay.toml --only power,ir --out $(SIGNOFF_DIR)/$${grade}_replay \
	    > $(SIGNOFF_DIR)_$${grade}_replay.log 2>&1 || status=1; \
	  echo "== $${grade}_replay"; grep -h "^\(PASS\|FAIL\)  \(power\|ir\) \|^SIGNOFF" $(SIGNOFF_DIR)_$${grade}_replay.log; \
	done; exit $$status

# Every bad-input target runs, and the target fails if any one passed its bad input.
bad-inputs:
	@failed=""; \
	for target in $(filter-out views-fails formal-fails no-block-fails window-fails min-trip-fails directed-fails,$(BAD_INPUT_TARGETS)); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	$(MAKE) --no-print-directory views-fails VIEWS=$(FLOW)/views/$(DESIGN)_1200mhz SDC=$(GRADE_SDC_$(DESIGN)_1200mhz) \
	  || failed="$$failed views-fails"; \
	$(MAKE) --no-print-directory -C tests formal-fails || failed="$$failed formal-fails"; \
	for period in 0.909 0.833; do \
	  for target in no-block-fails window-fails min-trip-fails directed-fails; do \
	    $(MAKE) --no-print-directory -C tests $$target PERIOD_NS=$$period || failed="$$failed $$target($$period)"; done; done; \
	if [ -n "$$failed" ]; then echo "bad inputs that a check passed or could not judge:$$failed"; exit 1; fi; \
	echo "every check failed its bad input"

-include checks.mk ci.mk eco.mk grades.mk
include views.mk
