# Equivalence of a layout netlist with the RTL (eqcheck), included by tools/tools.mk

EQUIV_DIR := build/equiv
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The last stage that the flow has written, unless a netlist is named
NETLIST_TO_CHECK ?= $(lastword $(sort $(wildcard $(FLOW)/[0-9]_*.v)))

# Libraries as synthesis reads them, and the cells that carry no logic
EQUIV_LIBERTY := $(realpath \
  $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA, \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
  $(EQUIV_LIB_DIR)/fakeram_32x46.lib $(EQUIV_LIB_DIR)/fakeram7_256x34.lib)
EQUIV_PHYSICAL := $(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# Scan is held off, and its outputs are not compared
EQUIV_CONSTANTS := scan_en: 0
EQUIV_REMOVED_PORTS := scan_out

EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_quoted = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	@test -n "$(NETLIST_TO_CHECK)" && test -f "$(NETLIST_TO_CHECK)" \
	  || { echo "equiv: no layout netlist to check ($(if $(NETLIST_TO_CHECK),$(NETLIST_TO_CHECK),none in $(FLOW)))"; exit 1; }
	@test -f $(SYNTH_STAGES)/hints.lec || { echo "equiv: $(SYNTH_STAGES) is missing, run make synth"; exit 1; }
	@test $(words $(EQUIV_LIBERTY)) -eq 17 || { echo "equiv: expected 17 Liberty files, found $(words $(EQUIV_LIBERTY))"; exit 1; }
	@echo "== equiv $(NETLIST_TO_CHECK)"
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	@mkdir -p $(EQUIV_DIR)/in

# Reference from the RTL, without the scan outputs
	@$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  $(addprefix -I ,$(SYNTH_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }

# Netlist copy without the scan outputs, and the synthesis stages as hints
	@python3 tools/equiv_remove_ports.py $(NETLIST_TO_CHECK) $(EQUIV_DIR)/in/net_ports.v --top $(SYNTH_TOP) \
	  $(addprefix --port ,$(EQUIV_REMOVED_PORTS))
# eqcheck finds no register relation across a clock gate split into clones; each clone is
# shown to repeat its original's inputs and is folded back into it first.
	@python3 tools/equiv_merge_clones.py $(EQUIV_DIR)/in/net_ports.v $(EQUIV_DIR)/in/net.v
# Spare flops that a metal-only ECO took into use take their registers' names (EQUIV_RENAMES).
	$(if $(EQUIV_RENAMES),@python3 flow/eco_rename.py $(EQUIV_DIR)/in/net.v $(EQUIV_RENAMES))
	@rm $(EQUIV_DIR)/in/net_ports.v
	@cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages

# Job file. Only the physical cells that the netlist holds are named, so that the verdict lists
# exactly what was dropped.
	@physical=$$(for cell in $(EQUIV_PHYSICAL); do \
	  grep -q -w "^ *$$cell" $(EQUIV_DIR)/in/net.v && printf "'%s', " $$cell; done | sed 's/, $$//'); \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	  -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	  -e "s|@PHYSICAL@|$$physical|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with the inputs one level down. Only exit 0 is a proof.
	@cd $$(readlink -f $(EQUIV_DIR)) && start=$$(date +%s.%N); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "equiv: %.1f s\n", end - start }' | tee equiv.time; \
	grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equiv: $(NETLIST_TO_CHECK) is not proved equal to the RTL (exit $$status)"; exit 1; fi

# An equivalence run's verdict line, and a test that holds when the run gave any verdict but a
# proof: $(call equiv_verdict,DIR), $(call equiv_refused,DIR)
equiv_verdict = grep -h "Verdict" $(1)/eqcheck.out | cut -c1-160
equiv_refused = grep -q "Verdict: " $(1)/eqcheck.out && ! grep -q "Verdict: EQUIVALENT" $(1)/eqcheck.out

# The clone fold must refuse a clone whose enable is inverted.
.PHONY: equiv-clones-fails
equiv-clones-fails:
	@mkdir -p build/equiv_fails
	@status=0; python3 tools/equiv_merge_clones.py tests/cases/equiv/bad_clone.v build/equiv_fails/bad_clone.v \
	  > build/equiv_fails/bad_clone.log 2>&1 || status=$$?; cat build/equiv_fails/bad_clone.log; \
	test $$status -eq 1 && grep -q "u_icg_clone1/ENA does not reach" build/equiv_fails/bad_clone.log \
	  || { echo "equiv-clones-fails: the fold took a clone with an inverted enable"; exit 1; }; \
	echo "equiv-clones-fails: the fold refused the faulty clone"
