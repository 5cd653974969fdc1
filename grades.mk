# The two grades of the one layout, included by the Makefile
#
# The flow builds one layout against the 1.2 GHz constraints, and each grade signs it off with its
# own configuration: signoff/tekoa_lb.toml at 909 ps and signoff/tekoa_lb_1200mhz.toml at 833 ps.
GRADES := $(DESIGN) $(DESIGN)_1200mhz
GRADE_SDC_$(DESIGN) := constraints/$(DESIGN).func.sdc
GRADE_SDC_$(DESIGN)_1200mhz := constraints/$(DESIGN)_1200mhz.func.sdc

# Design description of the 1.2 GHz grade: design.json with the core clock at 0.833 ns and that
# grade's functional constraints
DESIGN_1200MHZ := build/design/$(DESIGN)_1200mhz.json

.PHONY: design-1200mhz
design-1200mhz: $(DESIGN_1200MHZ)

$(DESIGN_1200MHZ): design.json scripts/period_design.py
	$(PYTHON) scripts/period_design.py design.json 0.833 $@ --sdc $(GRADE_SDC_$(DESIGN)_1200mhz)

# Function checks of the sign-off command at both grades, each into its own folder. make
# function-grades FUNCTION_CHECKS=lock,design,bench,coverage leaves the mutants out.
FUNCTION_DIR := build/function
FUNCTION_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function_comma := ,

.PHONY: function-grades $(addprefix function-,$(GRADES))
function-grades: $(addprefix function-,$(GRADES))

$(addprefix function-,$(GRADES)): function-%: $(DESIGN_1200MHZ)
	@mkdir -p $(FUNCTION_DIR)
	@$(SIGNOFF) run -j $(FUNCTION_JOBS) signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(FUNCTION_DIR)/$* \
	  > $(FUNCTION_DIR)/$*.log 2>&1 || true
	@echo "== $*"; grep -h "^\(PASS\|FAIL\|OPEN\|N/A\) \|^SIGNOFF" $(FUNCTION_DIR)/$*.log
	@status=0; for check in $(subst $(function_comma), ,$(FUNCTION_CHECKS)); do \
	  grep -q "^PASS  $$check " $(FUNCTION_DIR)/$*.log || { echo "function: $$check did not pass at $*"; status=1; }; \
	done; ! grep -q "^FAIL" $(FUNCTION_DIR)/$*.log || status=1; exit $$status

# Hand-off views of each grade: the layout, netlist and parasitics are the same, and the
# constraints and timing models are the grade's own.
.PHONY: views-grades
views-grades:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory views SDC=$(GRADE_SDC_$(grade)) VIEWS=$(FLOW)/views/$(grade) &&) true
