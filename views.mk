# Hand-off views of the final layout

# The views are made from the final layout as it stands, and never rebuild it or the stages
# before it: run make final gds first. VIEWS may point outside the flow folder.
VIEWS ?= $(FLOW)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_THREADS ?= 4
FINAL_LAYOUT := $(FLOW)/6_final
FINAL_FILES := $(addprefix $(FINAL_LAYOUT),.odb .v .slow.spef .fast.spef .gds)

VIEW_COPIES := .gds .v .slow.spef .fast.spef
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),$(VIEW_COPIES) .lef .slow.lib .fast.lib .func.sdc .shift.sdc)
VIEW_READ_BACKS := $(addprefix $(VIEWS_WORK)/,netlist_func.read netlist_shift.read abstract.read model.read)

VIEWS_ENV = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_FINAL=$(FINAL_LAYOUT) VIEWS_THREADS=$(VIEWS_THREADS)
# A reader's error, a name that it could not find, or a pin left open or of the wrong width fails
# the session that printed it.
VIEWS_LOG_ERRORS := ^\[ERROR|^Error|^\[WARNING [A-Z]+-[0-9]+\] .*(not found|is given|on no net)

.PHONY: views views-fails

views: $(VIEW_FILES) $(VIEW_READ_BACKS)
	@cat $(VIEW_READ_BACKS)
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) | awk '{ printf "%-24s %12d bytes\n", $$NF, $$5 }'

# The final files are named in recipes only, so that make never tries to build them; the
# digest changes when their content does.
$(VIEWS_WORK)/final.digest: FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_FILES); do \
	  test -f $$file || { echo "views: $$file is missing (make final gds)"; exit 1; }; done
	@$(STAMP) $@ $(FINAL_FILES)

# One router or timing session, logged in $(VIEWS_WORK)
define views_session
	@echo "== views: $(1)"
	@$(VIEWS_ENV) $(2) $(PNR) -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_WORK)/$(1).log $(3) \
	  > /dev/null 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
	@if grep -E '$(VIEWS_LOG_ERRORS)' $(VIEWS_WORK)/$(1).log; then echo "views: $(1) printed an error"; exit 1; fi
endef

# Layout, netlist and parasitics as the flow wrote them
$(addprefix $(VIEWS)/$(DESIGN),$(VIEW_COPIES)): $(VIEWS)/$(DESIGN)%: $(VIEWS_WORK)/final.digest
	cp $(FINAL_LAYOUT)$* $@

$(VIEWS)/$(DESIGN).lef: $(VIEWS_WORK)/final.digest flow/views_abstract.tcl flow/settings.tcl
	$(call views_session,abstract,,flow/views_abstract.tcl)

# Constraints of each mode; the functional session also writes those of the timing model.
$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS_WORK)/final.digest flow/views_sdc.tcl flow/settings.tcl $(SDC_FILES)
	$(call views_session,sdc_$*,VIEWS_MODE=$*,flow/views_sdc.tcl)

$(VIEWS_WORK)/$(DESIGN).model.sdc: $(VIEWS)/$(DESIGN).func.sdc ;

$(VIEWS)/$(DESIGN).%.lib: $(VIEWS_WORK)/$(DESIGN).model.sdc flow/views_model.tcl flow/settings.tcl
	$(call views_session,model_$*,VIEWS_CORNER=$*,flow/views_model.tcl)

# Read-back of the views. A check passes only where the session ends with its own verdict;
# its findings stay in the .read file.
define views_read_back
	@echo "== views: read-back $(1)"
	@status=0; $(VIEWS_ENV) $(2) $(PNR) -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_WORK)/$(1).log \
	  flow/views_check.tcl > /dev/null 2>&1 || status=$$?; \
	grep -E '^(FAIL )?views ' $(VIEWS_WORK)/$(1).log | cut -c1-300; \
	if grep -E '$(VIEWS_LOG_ERRORS)' $(VIEWS_WORK)/$(1).log | cut -c1-300 | grep .; then status=1; fi; \
	test $$status -eq 0 && tail -1 $(VIEWS_WORK)/$(1).log | grep -q ': read back$$' \
	  || { tail -5 $(VIEWS_WORK)/$(1).log | cut -c1-300; echo "views: read-back $(1) failed"; exit 1; }
	@grep -E '^views ' $(VIEWS_WORK)/$(1).log > $@
endef

$(VIEWS_WORK)/netlist_%.read: $(addprefix $(VIEWS)/$(DESIGN),.v .slow.spef .fast.spef .%.sdc) flow/views_check.tcl
	$(call views_read_back,netlist_$*,VIEWS_CHECK=netlist VIEWS_MODE=$*)

$(VIEWS_WORK)/$(DESIGN)_wrapper.v: $(VIEWS_WORK)/netlist_func.read ;

$(VIEWS_WORK)/abstract.read: $(VIEWS)/$(DESIGN).lef $(VIEWS_WORK)/$(DESIGN)_wrapper.v flow/views_check.tcl
	$(call views_read_back,abstract,VIEWS_CHECK=abstract)

$(VIEWS_WORK)/model.read: $(VIEWS)/$(DESIGN).slow.lib $(VIEWS)/$(DESIGN).fast.lib $(VIEWS_WORK)/$(DESIGN)_wrapper.v \
	  flow/views_check.tcl
	$(call views_read_back,model,VIEWS_CHECK=model)

# The read-back on views with known faults, written from the good ones by
# tests/cases/views/bad_views.tcl. Each check must fail by its own verdict and name every
# fault that its folder's expected file lists.
VIEWS_BAD := $(VIEWS_WORK)/bad

define views_expect_fail
	@status=0; VIEWS_DIR=$(VIEWS_BAD)/$(1) VIEWS_WORK=$(VIEWS_BAD)/$(1) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_CHECK=$(1) $(2) \
	  $(PNR) -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_BAD)/$(1).log flow/views_check.tcl > /dev/null 2>&1 \
	  || status=$$?; \
	grep -h '^FAIL views' $(VIEWS_BAD)/$(1).log | cut -c1-200; \
	test $$status -ne 0 || { echo "views-fails: $(1) read its bad views back"; exit 1; }; \
	while read -r fault; do \
	  grep -q "^FAIL views $(1): .*$$fault" $(VIEWS_BAD)/$(1).log \
	    || { tail -5 $(VIEWS_BAD)/$(1).log | cut -c1-300; echo "views-fails: $(1) missed: $$fault"; exit 1; }; \
	done < $(VIEWS_BAD)/$(1)/expected; \
	echo "views-fails: $(1) failed its bad views, as it must"
endef

views-fails: views
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@$(VIEWS_ENV) VIEWS_BAD=$(VIEWS_BAD) $(PNR) -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_BAD)/bad_views.log \
	  tests/cases/views/bad_views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS_BAD)/bad_views.log; exit 1; }
	@grep -E '^(abstract|netlist|model):' $(VIEWS_BAD)/bad_views.log
	$(call views_expect_fail,abstract)
	$(call views_expect_fail,netlist,VIEWS_MODE=func)
	$(call views_expect_fail,model)
