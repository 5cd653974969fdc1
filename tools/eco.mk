# Comparison of two synthesized netlists for the functional ECO (eqcheck), included by eco.mk
#
#   eco-compare    lists in ECO_COMPARE/report.json the points of ECO_NEW_NETLIST whose function
#                  differs from ECO_OLD_NETLIST, with registers paired by name

ECO_COMPARE ?= build/eco/compare
ECO_COMPARE_ROUNDS ?= 12

.PHONY: eco-compare
eco-compare: $(ECO_COMPARE)/report.json

# Registers that only one netlist has are taken out as free inputs of both, so that the rest pair
# one to one. Rounds of full searches then open the points found to differ until one round
# passes, which proves every other point equal. Anything but a difference or that pass fails
# the target, and flow/eco_cones.py checks the rounds' reports again.
$(ECO_COMPARE)/report.json: $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) tools/eco_compare.yaml tools/eco_compare.py
	@test -n "$(ECO_OLD_NETLIST)" -a -n "$(ECO_NEW_NETLIST)" \
	  || { echo "eco-compare: ECO_OLD_NETLIST and ECO_NEW_NETLIST must name the netlists"; exit 1; }
	@rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE)
	@sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	  -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/eco_compare.yaml > $(ECO_COMPARE)/job.yaml
	@$(PYTHON) tools/eco_compare.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) --top $(SYNTH_TOP) \
	  --job $(ECO_COMPARE)/job.yaml --out $(ECO_COMPARE) --checker $(EQUIV) --rounds $(ECO_COMPARE_ROUNDS) \
	  || { rm -f $(ECO_COMPARE)/report.json; exit 1; }
