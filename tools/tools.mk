# Tool commands and the synthesis step, included by the Makefile
#
# What the rest of the build may use from this file:
#   SYNTH          synthesis (gatesyn), run only through the synth target below
#   PNR            place and route; takes OpenROAD's command line and Tcl (laypnr)
#   PNR_OPTIONS    Tcl file that sets the router's own repair options (tools/pnr_options.tcl)
#   SIM            four-state simulator (poppy)
#   EQUIV          equivalence checker (eqcheck)
#   SYNTH_NETLIST  build/synth/tekoa_lb.v, the synthesized netlist
#   SYNTH_COUNT    build/synth/cell_count.rpt, cells, flops and area
#   SYNTH_STAGES   build/synth/stages, inner stages of synthesis that guide the equivalence check
#   synth          phony target that makes both
#   LANES          lane count for a trial build (make synth LANES=12); empty keeps the RTL's default
#   equiv          phony target that proves NETLIST_TO_CHECK (default: the flow's last netlist) equal to the RTL

SYNTH ?= gatesyn
PNR ?= laypnr
# Router options beyond OpenROAD's, read by flow/settings.tcl
export PNR_OPTIONS ?= tools/pnr_options.tcl
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_DIR := build/synth
SYNTH_THREADS ?= 8
SYNTH_SDC := constraints/tekoa_lb_1200mhz.func.sdc
LANES ?=

# Sources as design.json lists them
design_field = $(if $(wildcard design.json),$(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)'))
SYNTH_TOP := $(call design_field,top)
SYNTH_FILES := $(call design_field,files)
SYNTH_INCLUDES := $(call design_field,inc)

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_COUNT := $(SYNTH_DIR)/cell_count.rpt
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_PARAMETERS := $(if $(LANES),LANES=$(LANES))

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_COUNT)

# A change of LANES alone must rebuild the netlist, so the parameters are kept in a file that
# changes only when they do.
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_PARAMETERS)' | cmp -s - $@ || echo '$(SYNTH_PARAMETERS)' > $@

$(SYNTH_NETLIST) $(SYNTH_COUNT) &: tools/synth.tcl design.json $(SYNTH_FILES) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/parameters
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES='$(SYNTH_FILES)' SYNTH_INCLUDES='$(SYNTH_INCLUDES)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_SDC=$(SYNTH_SDC) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_COUNT)

.PHONY: FORCE
FORCE:

include tools/equiv.mk

# The changed cone of a metal-only ECO mapped onto the spare masters (SPARE_MASTERS), from
# SPARE_CONE to SPARE_MAPPED, as flow/eco_spares.py writes and reads them
define spare_synth
	SPARE_CONE=$(1) SPARE_MAPPED=$(2) SPARE_MASTERS='$(3)' \
	$(SYNTH) tools/spare_synth.tcl > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }
endef
