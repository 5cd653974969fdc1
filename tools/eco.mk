# Comparison of two synthesized netlists for the functional ECO (eqcheck), included by eco.mk
#
#   eco-compare    lists in ECO_COMPARE/report.json the points of ECO_NEW_NETLIST whose function
#                  differs from ECO_OLD_NETLIST, with registers paired by name

ECO_COMPARE ?= build/eco/compare

.PHONY: eco-compare
eco-compare: $(ECO_COMPARE)/report.json

# One sweep of the checker proves every point it can and lists the rest, which differ or rest
# on a register that the old netlist lacks. Such a register leaves the verdict open (exit 2);
# flow/eco_cones.py reads the report and refuses any other outcome.
$(ECO_COMPARE)/report.json: $(ECO_OLD_NETLIST) $(ECO_NEW_NETLIST) tools/eco_compare.yaml
	@rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE)/in
	@cp $(ECO_OLD_NETLIST) $(ECO_COMPARE)/in/old.v
	@cp $(ECO_NEW_NETLIST) $(ECO_COMPARE)/in/new.v
	@sed -e "s|@TOP@|$(SYNTH_TOP)|" \
	  -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/eco_compare.yaml > $(ECO_COMPARE)/job.yaml
	@cd $$(readlink -f $(ECO_COMPARE)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict\|points that differ\|points rest on" eqcheck.out | cut -c1-240; \
	test $$status -le 2 -a -s report.json || { tail -20 eqcheck.out; echo "eco-compare: the comparison ended with exit $$status"; exit 1; }
