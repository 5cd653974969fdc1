# Trial of the 1.2 GHz grade (833 ps) in release 1.3's frozen outline, included by the Makefile
TRIAL := build/trial_1g2
TRIAL_ECO := $(TRIAL)/eco
TRIAL_SRC := $(TRIAL_ECO)/src
TRIAL_SYNTH := $(TRIAL)/synth
TRIAL_NETLIST := $(TRIAL_SYNTH)/$(DESIGN).v
TRIAL_FLOW := $(TRIAL)/flow
TRIAL_PATHS := $(TRIAL)/paths
TRIAL_OUTLINE ?= flow/outline_frozen.json
# Placed setup at SS within 5% of the period lets the trial go on to the tree and global route.
TRIAL_PLACE_LIMIT ?= -41.65

# Run copy of the constraints
# The trial's files source the base clocks and ports from the folder above their own, but
# synthesis reads sourced files only from the SDC's own folder. So the trial's files and the
# base files they source are copied side by side, and the Makefile's SDC_FILES (the functional
# file's folder) then puts every file that is read into the stage digests.
TRIAL_SDC_DIR := $(TRIAL)/constraints
TRIAL_SDC := $(TRIAL_SDC_DIR)/$(DESIGN).func.sdc
TRIAL_SDC_SOURCES := $(wildcard constraints/trial_1g2/*.sdc) constraints/$(DESIGN).clocks.sdc constraints/$(DESIGN).ports.sdc
TRIAL_STAGE_ARGS = FLOW=$(TRIAL_FLOW) NETLIST=$(TRIAL_NETLIST) SDC=$(TRIAL_SDC) OUTLINE=$(TRIAL_OUTLINE)

$(TRIAL_SDC): $(TRIAL_SDC_SOURCES)
	@rm -rf $(TRIAL_SDC_DIR) && mkdir -p $(TRIAL_SDC_DIR)
	@cp constraints/$(DESIGN).clocks.sdc constraints/$(DESIGN).ports.sdc $(TRIAL_SDC_DIR)
	@for file in constraints/trial_1g2/*.sdc; do \
	  sed 's/\] \.\. $(DESIGN)\./] $(DESIGN)./' $$file > $(TRIAL_SDC_DIR)/$$(basename $$file); \
	done

trial_files = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TRIAL_SRC)/design.json"))["files"]))')

.PHONY: trial-1g2

# Patched sources, in the trial's own copy
ifneq ($(ECO_DIR),$(TRIAL_ECO))
$(TRIAL_SRC)/design.json: FORCE
	@$(MAKE) --no-print-directory eco-src ECO_DIR=$(TRIAL_ECO)
endif

# Synthesis at 833 ps
# The synth rule in tools/ does not see the trial's constraints, so its netlist is removed
# first to have it run whenever this rule does.
ifneq ($(SYNTH_DIR),$(TRIAL_SYNTH))
$(TRIAL_NETLIST): $(TRIAL_SRC)/design.json tools/synth.tcl $(TRIAL_SDC)
	@mkdir -p $(TRIAL_SYNTH)
	@rm -f $@
	@echo "== synth"
	@start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(TRIAL_SYNTH) SYNTH_FILES="$(trial_files)" SYNTH_SDC=$(TRIAL_SDC) \
	  > $(TRIAL_SYNTH)/make.log || { cat $(TRIAL_SYNTH)/make.log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "synth: %.1f s\n", end - start }' \
	  | tee $(TRIAL_SYNTH)/synth.time
endif

# Cell mix and worst paths of a stage's database
define trial_paths
	@mkdir -p $(TRIAL_PATHS)
	FLOW_DIR=$(TRIAL_PATHS) SDC=$(3) TRIAL_STAGE=$(1) TRIAL_DB=$(2) TRIAL_PATHS=$(TRIAL_PATHS)/$(4).tsv \
	  $(PNR) -exit -no_init -log $(TRIAL_PATHS)/$(4).log flow/trial_paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TRIAL_PATHS)/$(4).log; exit 1; }
endef

# Global route ends in an error when setup or hold misses by more than the route limit, to
# keep such a route from detailed routing. The trial stops there in any case, so make ignores
# the error and keeps the database, and the log is judged here instead: any other error, or a
# missing database, fails the target.
define trial_global_route
	@$(MAKE) --no-print-directory -i $(TRIAL_STAGE_ARGS) $(TRIAL_FLOW)/5_1_global_route.odb
	@test -f $(TRIAL_FLOW)/5_1_global_route.odb || { echo "trial: global route wrote no database"; exit 1; }
	@if grep -q "^\[ERROR\|^Error" $(TRIAL_FLOW)/logs/5_1_global_route.log; then \
	  grep -q "global route misses by too much for detailed routing" $(TRIAL_FLOW)/logs/5_1_global_route.log \
	    || { tail -20 $(TRIAL_FLOW)/logs/5_1_global_route.log; exit 1; }; \
	  grep -h "misses by too much" $(TRIAL_FLOW)/logs/5_1_global_route.log | head -1; \
	fi
endef

# Synthesis and place, then the tree and global route if place is near enough, and the record
trial-1g2: $(TRIAL_NETLIST)
	@$(MAKE) --no-print-directory $(TRIAL_STAGE_ARGS) $(TRIAL_FLOW)/3_place.odb
	$(call trial_paths,2_grid,$(TRIAL_FLOW)/2_grid.odb,$(TRIAL_SDC),2_grid)
	$(call trial_paths,3_place,$(TRIAL_FLOW)/3_place.odb,$(TRIAL_SDC),3_place)
	@wns=$$(awk '$$1 == "setup" { print $$2 }' $(TRIAL_PATHS)/3_place.tsv); \
	test -n "$$wns" || { echo "trial: no placed setup figure in $(TRIAL_PATHS)/3_place.tsv"; exit 1; }; \
	if awk -v wns=$$wns -v limit=$(TRIAL_PLACE_LIMIT) 'BEGIN { exit !(wns >= limit) }'; then \
	  echo "trial: placed WNS $$wns ps at SS, within $(TRIAL_PLACE_LIMIT) ps, so on to the tree and global route"; \
	  echo "3_place 4_cts 5_1_global_route" > $(TRIAL)/stages; \
	else \
	  echo "trial: placed WNS $$wns ps at SS misses $(TRIAL_PLACE_LIMIT) ps, so the trial stops after place"; \
	  echo "3_place" > $(TRIAL)/stages; \
	fi
	@if grep -q 4_cts $(TRIAL)/stages; then \
	  $(MAKE) --no-print-directory $(TRIAL_STAGE_ARGS) $(TRIAL_FLOW)/4_cts.odb || exit 1; \
	  $(MAKE) --no-print-directory trial-1g2-route || exit 1; \
	fi
	$(if $(wildcard $(FLOW)/3_place.odb),$(call trial_paths,3_place,$(FLOW)/3_place.odb,$(SDC),base_3_place))
	$(if $(wildcard $(FLOW)/3_place.odb),$(call trial_paths,3_place,$(FLOW)/3_place.odb,$(TRIAL_SDC),base_3_place_833))
	$(if $(wildcard $(FLOW)/2_grid.odb),$(call trial_paths,2_grid,$(FLOW)/2_grid.odb,$(SDC),base_2_grid))
	$(PYTHON) scripts/trial_report.py --trial $(TRIAL) --stages "$$(cat $(TRIAL)/stages)" \
	  --base-reports $(FLOW)/reports --limit $(TRIAL_PLACE_LIMIT) --out $(TRIAL)/report.txt
	@cat $(TRIAL)/report.txt

# The tree and global route, with their paths
.PHONY: trial-1g2-route
trial-1g2-route:
	$(call trial_paths,4_cts,$(TRIAL_FLOW)/4_cts.odb,$(TRIAL_SDC),4_cts)
	$(call trial_global_route)
	$(call trial_paths,5_1_global_route,$(TRIAL_FLOW)/5_1_global_route.odb,$(TRIAL_SDC),5_1_global_route)
