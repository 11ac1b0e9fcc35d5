VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(BUILD)/final/lmus.odb
VIEW_GDS ?= $(BUILD)/final/lmus.gds
VIEW_SCRIPTS := flow/lib/read.tcl flow/lib/rc.tcl $(DESIGN_SETUP) tools/tools.mk

VIEW_SUFFIX_slow := ss
VIEW_SUFFIX_fast := ff
VIEW_LIBS = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/lmus_$(mode)_$(VIEW_SUFFIX_$(corner)).lib))
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS)/lmus_$(mode).sdc)
VIEW_FILES = $(VIEW_SDCS) $(VIEW_LIBS) $(VIEWS)/lmus.lef $(VIEWS)/lmus.v $(VIEWS)/lmus.spef $(VIEWS)/lmus.gds

.PHONY: hand-off-views

hand-off-views: $(VIEW_FILES)

# constraints with the mean clock arrival as numbers, both corners in one session a mode; the hand-off copy keeps
# the drivers, the model's copy goes without
$(VIEWS)/lmus_%.sdc $(VIEWS)/work/lmus_%_model.sdc: constraints/%.sdc $(VIEW_DB) flow/lib/view_sdc.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)/work
	MODE=$* STAGE_DIR=$(VIEWS) PREVIOUS_DB=$(VIEW_DB) CORNERS="$(CORNERS)" $(PNR_RUN) flow/lib/view_sdc.tcl \
	    > $(VIEWS)/work/sdc_$*.log 2>&1 || (tail -30 $(VIEWS)/work/sdc_$*.log; exit 1)
	@grep "^view_sdc:" $(VIEWS)/work/sdc_$*.log

# Liberty of one mode at one corner, each in a session of its own
define view_liberty
$(VIEWS)/lmus_$(1)_$(3).lib: $(VIEWS)/work/lmus_$(1)_model.sdc $(VIEW_DB) flow/lib/views.tcl $(VIEW_SCRIPTS)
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
