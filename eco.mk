# Functional ECO stages on the routed database, included by the Makefile
#
# A change after the layout is made as patches in eco/, which make applies to a copy of the
# sources under $(ECO_SRC). The copy is synthesized, its netlist compared with the layout's own
# synthesized netlist, and the changed cones are copied into the routed database of $(FLOW) in
# stages of their own under $(ECO_FLOW), which mirror the flow's names from 6_1_eco on, so that
# the views and checks run there as on any layout. The stages build new cells; they do not yet
# map a change onto the spare cells, whose cells the dead-cell sweep leaves in place.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell git ls-files rtl tb model tests/test_model.py 2>/dev/null)

.PHONY: eco-src

# Patched copy of the sources
eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.digest: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES) flow/eco_design.py

$(ECO_SRC)/design.json: $(ECO_DIR)/src.digest
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/ holds no patch, so there is no change to apply"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	$(PYTHON) flow/eco_design.py $(ECO_SRC)
	@echo "eco: $(ECO_SRC) holds the sources with $(ECO_PATCHES)"

# Synthesis of the patched copy, with the flow's own script
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
eco_files = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-synth eco-cones eco-route eco-final eco eco-equiv

eco-synth: $(ECO_NETLIST)

# The inner make has its own rule for this netlist, from tools/.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_NETLIST): $(ECO_SRC)/design.json tools/synth.tcl $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) SYNTH_FILES="$(eco_files)"
endif

# Points whose function changed, the layout's synthesized netlist against the patched one
ECO_OLD_NETLIST := $(SYNTH_NETLIST)
ECO_NEW_NETLIST := $(ECO_NETLIST)
ECO_COMPARE := $(ECO_DIR)/compare
include tools/eco.mk

# Cones to copy into the layout, and what they share with it
eco-cones: $(ECO_FLOW)/eco_edits.tcl

$(ECO_FLOW)/eco_edits.tcl: $(ECO_COMPARE)/report.json $(ECO_NETLIST) $(SYNTH_NETLIST) $(FLOW)/6_final.v flow/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --layout $(FLOW)/6_final.v \
	  --compare $(ECO_COMPARE)/report.json --tcl $@ --summary $(ECO_FLOW)/eco_cones.json

# Router stages on the routed database, logged in $(ECO_FLOW)/logs. A make that
# takes the ECO's folder as FLOW (for the views and checks) finds its results as they are.
ifneq ($(FLOW),$(ECO_FLOW))
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	@echo "== eco $(1)"
	@start=$$(date +%s.%N); \
	FLOW_DIR=$(ECO_FLOW) $(2) $(PNR) -exit -no_init -log $(ECO_FLOW)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "eco $(1): %.1f s\n", end - start }' \
	  | tee $(ECO_FLOW)/logs/$(1).time
endef

# The edit: new cones and registers, scan and clock leaves, repair on the touched nets, and
# the incremental route
# The cones file is rewritten whenever the netlists are, so its content, not its date, counts.
$(ECO_FLOW)/5_route.digest: $(FLOW)/6_final.digest $(ECO_FLOW)/eco_edits.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(ECO_FLOW)/eco_edits.tcl flow/eco_edit.tcl flow/settings.tcl flow/port_buffers.tcl

$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/5_route.digest $(FLOW)/6_final.odb
	$(call eco_stage,eco_edit,ECO_START=$(FLOW)/6_final.odb ECO_EDITS=$(ECO_FLOW)/eco_edits.tcl)

# The flow's own ECO rounds and final stage, on the edited layout
$(ECO_FLOW)/6_1_eco.digest: $(ECO_FLOW)/5_route.digest FORCE
	@$(STAMP) $@ $< flow/6_1_eco.tcl flow/port_buffers.tcl

$(ECO_FLOW)/6_1_eco.odb: $(ECO_FLOW)/6_1_eco.digest $(ECO_FLOW)/5_route.odb
	$(call eco_stage,6_1_eco)

$(ECO_FLOW)/6_final.digest: $(ECO_FLOW)/6_1_eco.digest FORCE
	@$(STAMP) $@ $< flow/6_final.tcl

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.digest $(ECO_FLOW)/6_1_eco.odb
	$(call eco_stage,6_final)

$(ECO_FLOW)/6_1_eco.def: $(ECO_FLOW)/6_1_eco.odb ;
$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.slow.spef $(ECO_FLOW)/6_final.fast.spef: $(ECO_FLOW)/6_final.odb ;

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def flow/gds_merge.py
	$(KLAYOUT) -zz -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd allow_empty='fakeram.*' \
	  -r flow/gds_merge.py > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@tail -3 $(ECO_FLOW)/logs/gds.log

endif

eco-route: $(ECO_FLOW)/6_1_eco.odb
eco-final: $(ECO_FLOW)/6_final.odb
eco: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.v

# Equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST_TO_CHECK=$(ECO_FLOW)/6_final.v SYNTH_DIR=$(ECO_SYNTH) \
	  SYNTH_FILES="$(eco_files)" EQUIV_DIR=$(ECO_DIR)/equiv

# Layout picture of the ECO's routed layout
picture-eco: $(ECO_FLOW)/layout_routed.png

$(ECO_FLOW)/layout_routed.png: $(ECO_FLOW)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$(ECO_FLOW)/layout_routed_large.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads 8 -log $(ECO_FLOW)/logs/picture_routed.log flow/picture.tcl > /dev/null
	$(CONVERT) $(ECO_FLOW)/layout_routed_large.png -resize 700x -colors 64 $@

# The project's checks on the ECO's layout: the start utilization is the base's floorplan,
# and the four-state run takes the patched RTL. The spare check binds the base layout only.
ECO_CHECKS = FLOW=$(ECO_FLOW) START_DEF=$(FLOW)/2_grid.def XPROP_RTL=$(ECO_SRC)/rtl CHECKS=$(ECO_DIR)/checks \
	CHECK_TARGETS="$(filter-out check-spares,$(CHECK_TARGETS))"

.PHONY: eco-checks eco-check-floorplan
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-check-floorplan:
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/2_grid.def --placed $(ECO_FLOW)/6_final.def
