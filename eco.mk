# Functional ECO stages on the routed database, included by the Makefile
#
# A change after the layout is made as patches in eco/, which make applies to a copy of the
# sources under $(ECO_SRC); with no patch in eco/ the stages refuse to run. The copy is synthesized, its netlist compared with the layout's own
# synthesized netlist, and the changed cones are taken into the routed database of $(FLOW) in
# stages of their own under $(ECO_FLOW), which mirror the flow's names from 6_1_eco on, so that
# the views and checks run there as on any layout.
#
# ECO_METAL_ONLY = 1 (the default) builds the cones from the spare cells and routes the touched
# nets, with no cell added, removed, moved or resized; the spare stage's database is the one
# that the final stage reads. ECO_METAL_ONLY = 0 copies the cones as new cells and runs the
# flow's ECO rounds after the edit.
ECO_METAL_ONLY ?= 1

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell git ls-files rtl tb model tests/test_model.py doc/interface.rst 2>/dev/null)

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

$(ECO_FLOW)/eco_edits.tcl $(ECO_FLOW)/eco_cones_detail.json &: $(ECO_COMPARE)/report.json $(ECO_NETLIST) \
    $(SYNTH_NETLIST) $(FLOW)/6_final.v flow/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --layout $(FLOW)/6_final.v \
	  --compare $(ECO_COMPARE)/report.json --tcl $(ECO_FLOW)/eco_edits.tcl --summary $(ECO_FLOW)/eco_cones.json \
	  --detail $(ECO_FLOW)/eco_cones_detail.json $(if $(filter 1,$(ECO_METAL_ONLY)),--cofactors)

# The cones on the spare kinds: one module of the copied cells' functions, mapped by synthesis
# onto the spare gates' masters, and each mapped cell and new register given a free spare
SPARE_MASTERS = $(shell $(PYTHON) -c 'import re; text = open("flow/settings.tcl").read(); \
  print(" ".join(m for m in re.findall(r"\{(\w+_ASAP7_75t_\w+) \d+\}", re.search(r"set spare_mix \{(.*)\}", text).group(1)) \
  if not m.startswith("SDF")))')
SPARE_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*

$(ECO_FLOW)/spare_cone.v $(ECO_FLOW)/spare_names.json &: $(ECO_FLOW)/eco_cones_detail.json flow/eco_spares.py
	$(PYTHON) flow/eco_spares.py cone --detail $< --liberty "$(SPARE_LIBERTY)" \
	  --verilog $(ECO_FLOW)/spare_cone.v --names $(ECO_FLOW)/spare_names.json

$(ECO_FLOW)/spare_mapped.v: $(ECO_FLOW)/spare_cone.v tools/spare_synth.tcl flow/settings.tcl
	$(call spare_synth,$<,$@,$(SPARE_MASTERS))

$(ECO_FLOW)/eco_spares.tcl $(ECO_FLOW)/eco_spares.json $(ECO_FLOW)/eco_register_names.txt &: $(ECO_FLOW)/spare_mapped.v $(ECO_FLOW)/spare_names.json \
    $(ECO_FLOW)/eco_cones_detail.json $(FLOW)/6_final.v $(FLOW)/6_final.def flow/eco_spares.py
	$(PYTHON) flow/eco_spares.py map --detail $(ECO_FLOW)/eco_cones_detail.json --names $(ECO_FLOW)/spare_names.json \
	  --mapped $(ECO_FLOW)/spare_mapped.v --layout $(FLOW)/6_final.v --def $(FLOW)/6_final.def \
	  --tcl $(ECO_FLOW)/eco_spares.tcl --record $(ECO_FLOW)/eco_spares.json \
	  --register-names $(ECO_FLOW)/eco_register_names.txt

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

ifeq ($(ECO_METAL_ONLY),1)
# The spare stage: spares joined, the touched nets routed again, and its database the one that
# the final stage reads. The record lists the nets rewired and the layers they changed, and
# fails on any cell added, removed, moved or resized.
$(ECO_FLOW)/6_1_eco.digest: $(FLOW)/6_final.digest $(ECO_FLOW)/eco_spares.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(ECO_FLOW)/eco_spares.tcl flow/eco_spare_route.tcl flow/eco_nets.tcl flow/settings.tcl

$(ECO_FLOW)/6_1_eco.odb: $(ECO_FLOW)/6_1_eco.digest $(FLOW)/6_final.odb flow/eco_masks.py
	$(call eco_stage,eco_spare_route,ECO_START=$(FLOW)/6_final.odb ECO_SPARES=$(ECO_FLOW)/eco_spares.tcl)
	$(PYTHON) flow/eco_masks.py $(FLOW)/6_final.def $(ECO_FLOW)/6_1_eco.def --json $(ECO_FLOW)/eco_masks.json \
	  --no-cell-changes

else
# The edit: new cones and registers, scan and clock leaves, repair on the touched nets, and
# the incremental route
# The cones file is rewritten whenever the netlists are, so its content, not its date, counts.
$(ECO_FLOW)/5_route.digest: $(FLOW)/6_final.digest $(ECO_FLOW)/eco_edits.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(ECO_FLOW)/eco_edits.tcl flow/eco_edit.tcl flow/eco_nets.tcl flow/settings.tcl flow/port_buffers.tcl

$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/5_route.digest $(FLOW)/6_final.odb
	$(call eco_stage,eco_edit,ECO_START=$(FLOW)/6_final.odb ECO_EDITS=$(ECO_FLOW)/eco_edits.tcl)

# The flow's own ECO rounds and final stage, on the edited layout
$(ECO_FLOW)/6_1_eco.digest: $(ECO_FLOW)/5_route.digest FORCE
	@$(STAMP) $@ $< flow/6_1_eco.tcl flow/port_buffers.tcl

$(ECO_FLOW)/6_1_eco.odb: $(ECO_FLOW)/6_1_eco.digest $(ECO_FLOW)/5_route.odb
	$(call eco_stage,6_1_eco)

endif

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
	  SYNTH_FILES="$(eco_files)" EQUIV_DIR=$(ECO_DIR)/equiv \
	  $(if $(filter 1,$(ECO_METAL_ONLY)),EQUIV_RENAMES=$(ECO_FLOW)/eco_register_names.txt)

# Pictures of the ECO's layout for the documents: the routed layout, and the spare groups with
# the spares taken into use framed. They read the ECO's files as they stand and rebuild nothing;
# a make with FLOW set to the ECO's folder would take the base flow's rules there.
.PHONY: eco-pictures
eco-pictures: eco-spare-report
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE=$(ECO_FLOW)/layout_routed_large.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads 8 -log $(ECO_FLOW)/logs/picture_routed.log flow/picture.tcl > /dev/null
	$(CONVERT) $(ECO_FLOW)/layout_routed_large.png -resize 700x -colors 64 doc/layout_routed.png
	$(PYTHON) scripts/spare_picture.py --def $(ECO_FLOW)/6_final.def --netlist $(ECO_FLOW)/6_final.v \
	  --platform $(PLATFORM_DIR) --svg $(ECO_FLOW)/layout_spares.svg --used $(ECO_DIR)/checks/spares_used.txt
	$(CONVERT) $(ECO_FLOW)/layout_spares.svg -resize 700x -colors 64 doc/layout_spares.png

# The project's checks on the ECO's layout: the start utilization is the base's floorplan,
# and the four-state run takes the patched RTL. The spare check binds the base layout only.
ECO_CHECKS = FLOW=$(ECO_FLOW) START_DEF=$(FLOW)/2_grid.def XPROP_RTL=$(ECO_SRC)/rtl CHECKS=$(ECO_DIR)/checks \
	CHECK_TARGETS="$(filter-out check-spares,$(CHECK_TARGETS))"

.PHONY: eco-checks eco-check-floorplan
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-check-floorplan:
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/2_grid.def --placed $(ECO_FLOW)/6_final.def

# A release made by an ECO signs off the ECO's layout with a configuration of its own, whose
# files name $(ECO_FLOW) and whose [frozen] table starts from the base's routed database, and
# runs the project's checks there (eco-checks, eco-equiv, eco-fails). Release 1.4 was made so,
# with signoff/tekoa_lb_no_block.toml at its own commit. The head holds no ECO.

# The spares on the ECO's layout: those taken into use and the stock left
.PHONY: eco-spare-report
eco-spare-report:
	@mkdir -p $(ECO_DIR)/checks
	$(PYTHON) scripts/spare_report.py --netlist $(ECO_FLOW)/6_final.v --def $(ECO_FLOW)/6_final.def \
	  --nets $(ECO_FLOW)/eco_nets.txt --out $(ECO_DIR)/checks/spare_report.txt \
	  --used-list $(ECO_DIR)/checks/spares_used.txt

# The ECO's own checks on bad inputs: the equivalence with the patched RTL must refuse the ECO's
# netlist with one endpoint put back on its old net (the register that the change gates takes
# its old input, so the new bit is ignored). The checker finds no register relation there and
# ends INCONCLUSIVE rather than with a trace, which fails the check as any verdict but
# EQUIVALENT does. The cell comparison must refuse a layout with
# one logic cell moved by a site. The endpoint is the first register endpoint of the spare
# stage's edit, and its old net is read from the base's netlist.
.PHONY: eco-fails
eco-fails:
	@mkdir -p $(ECO_DIR)/bad
	$(PYTHON) flow/eco_unapply.py --edit $(ECO_FLOW)/eco_spares.tcl --base $(FLOW)/6_final.v \
	  --eco $(ECO_FLOW)/6_final.v --out $(ECO_DIR)/bad/unapplied.v
	@status=0; $(MAKE) --no-print-directory equiv NETLIST_TO_CHECK=$(ECO_DIR)/bad/unapplied.v SYNTH_DIR=$(ECO_SYNTH) \
	  SYNTH_FILES="$(eco_files)" EQUIV_DIR=$(ECO_DIR)/bad/equiv EQUIV_RENAMES=$(ECO_FLOW)/eco_register_names.txt \
	  > $(ECO_DIR)/bad/equiv.log 2>&1 || status=$$?; \
	$(call equiv_verdict,$(ECO_DIR)/bad/equiv); \
	test $$status -ne 0 && $(call equiv_refused,$(ECO_DIR)/bad/equiv) \
	  || { echo "eco-fails: the equivalence did not refuse the netlist with the endpoint on its old net"; exit 1; }
	@awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /^    - _[0-9]+_ .*PLACED \( [0-9]+ [0-9]+ \)/ \
	  { match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); sub(/PLACED \( [0-9]+/, "PLACED ( " x + 54); moved = 1 } \
	  { print }' $(ECO_FLOW)/6_1_eco.def > $(ECO_DIR)/bad/moved.def
	@status=0; $(PYTHON) flow/eco_masks.py $(FLOW)/6_final.def $(ECO_DIR)/bad/moved.def --no-cell-changes \
	  > $(ECO_DIR)/bad/masks.log 2>&1 || status=$$?; tail -1 $(ECO_DIR)/bad/masks.log; \
	test $$status -eq 1 && grep -q "cells added, removed, moved or resized" $(ECO_DIR)/bad/masks.log \
	  || { echo "eco-fails: the cell comparison took a moved cell"; exit 1; }
	@echo "eco-fails: both checks refused their bad inputs"
