VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(BUILD)/final/lmus.odb
VIEW_DEF ?= $(BUILD)/final/lmus.def
VIEW_GDS ?= $(BUILD)/final/lmus.gds
VIEW_RTL_TOP ?= rtl/lmus.sv
VIEW_SCRIPTS := flow/lib/read.tcl flow/lib/rc.tcl $(DESIGN_SETUP) tools/tools.mk
STA_RUN ?= sta -exit
INTEGRATION ?= $(BUILD)/integration

VIEW_SUFFIX_slow := ss
VIEW_SUFFIX_fast := ff
VIEW_LIBS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/lmus_$(mode)_$(VIEW_SUFFIX_$(corner)).lib))
VIEW_SDCS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/lmus_$(mode)_$(VIEW_SUFFIX_$(corner)).sdc))
VIEW_SUFFIXES = $(foreach corner,$(CORNERS),$(corner) $(VIEW_SUFFIX_$(corner)))
VIEW_FILES = $(VIEW_SDCS) $(VIEW_LIBS) $(VIEWS)/lmus.lef $(VIEWS)/lmus.v $(VIEWS)/lmus.spef $(VIEWS)/lmus.gds

.PHONY: hand-off-views integration-trial test-integration-trial

hand-off-views: $(VIEW_FILES)

# constraints with the mean clock arrival of each corner as numbers, both corners in one session a mode; the
# hand-off copy keeps the drivers, the model's copy goes without
define view_constraints
$(foreach corner,$(CORNERS),$(VIEWS)/lmus_$(1)_$(VIEW_SUFFIX_$(corner)).sdc $(VIEWS)/work/lmus_$(1)_$(VIEW_SUFFIX_$(corner))_model.sdc) &: \
        constraints/$(1).sdc $(VIEW_DB) flow/lib/view_sdc.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)/work
	MODE=$(1) STAGE_DIR=$(VIEWS) PREVIOUS_DB=$(VIEW_DB) CORNERS="$(CORNERS)" VIEW_SUFFIXES="$(VIEW_SUFFIXES)" \
	    $$(PNR_RUN) flow/lib/view_sdc.tcl > $(VIEWS)/work/sdc_$(1).log 2>&1 || (tail -30 $(VIEWS)/work/sdc_$(1).log; exit 1)
	@grep "^view_sdc:" $(VIEWS)/work/sdc_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call view_constraints,$(mode))))

# Liberty of one mode at one corner, each in a session of its own
define view_liberty
$(VIEWS)/lmus_$(1)_$(3).lib: $(VIEWS)/work/lmus_$(1)_$(3)_model.sdc $(VIEW_DB) flow/lib/views.tcl $(VIEW_SCRIPTS)
	MODE=$(1) VIEW_NAME=lmus_$(1)_$(3) VIEW_SDC=$$< STAGE_DIR=$(VIEWS) PREVIOUS_DB=$(VIEW_DB) CORNERS=$(2) \
	    $$(PNR_RUN) flow/lib/views.tcl > $(VIEWS)/work/lmus_$(1)_$(3).log 2>&1 \
	    || (tail -30 $(VIEWS)/work/lmus_$(1)_$(3).log; exit 1)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
    $(eval $(call view_liberty,$(mode),$(corner),$(VIEW_SUFFIX_$(corner))))))

# abstract, netlist without fill and taps, and parasitics at the slow corner
$(VIEWS)/lmus.lef $(VIEWS)/lmus.v $(VIEWS)/lmus.spef &: $(VIEW_DB) flow/lib/views.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)/work
	STAGE_DIR=$(VIEWS) PREVIOUS_DB=$(VIEW_DB) CORNERS=$(firstword $(CORNERS)) $(PNR_RUN) flow/lib/views.tcl \
	    > $(VIEWS)/work/abstract.log 2>&1 || (tail -30 $(VIEWS)/work/abstract.log; exit 1)

# the GDS is written beside the final database
$(VIEWS)/lmus.gds: $(VIEW_DB)
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@

# the views read as an integrator would, against the final database; it reads what is there and builds nothing
TRIAL = python3 scripts/integration_trial.py --rtl $(VIEW_RTL_TOP) --final-db $(VIEW_DB) \
    --final-def $(VIEW_DEF) --setup $(DESIGN_SETUP) --router "$(PNR_RUN)" --timer "$(STA_RUN)" --modes $(MODES) \
    --corners $(foreach corner,$(CORNERS),$(corner):$(VIEW_SUFFIX_$(corner))) --threads $(THREADS)

integration-trial:
	@mkdir -p $(INTEGRATION)
	$(TRIAL) --views $(VIEWS) --work $(INTEGRATION) > $(INTEGRATION)/trial.log 2>&1; status=$$?; \
	    cat $(INTEGRATION)/trial.log; exit $$status

# the trial must fail on a LEF with one pin renamed, and name both the lost and the new pin
RENAMED_PIN := tests/cases/renamed_lef_pin
RENAMED_VIEWS = $(INTEGRATION)/renamed_lef_pin
test-integration-trial:
	python3 $(RENAMED_PIN)/generate.py --views $(VIEWS) --pin gram_last --name gram_end --out $(RENAMED_VIEWS)
	-$(TRIAL) --views $(RENAMED_VIEWS) --work $(RENAMED_VIEWS)/work > $(RENAMED_VIEWS)/trial.log 2>&1
	@cat $(RENAMED_VIEWS)/trial.log
	grep -A2 "^FAIL pins lef:" $(RENAMED_VIEWS)/trial.log | grep -q "missing: gram_last$$"
	grep -A2 "^FAIL pins lef:" $(RENAMED_VIEWS)/trial.log | grep -q "not in the RTL: gram_end$$"
	grep -q "^integration-trial: FAIL" $(RENAMED_VIEWS)/trial.log
	@echo "integration-trial: the renamed pin was caught"
