include tools/tools.mk

SHELL := /bin/bash

THREADS ?= 8

# speed grades: lmus is the 800 MHz block and lmus_1g the 1 GHz grade, each with its own build folder, checks folder
# and sign-off configuration
GRADES := lmus lmus_1g
GRADE ?= lmus
ifeq ($(GRADE),lmus)
export LMUS_CORE_PERIOD_PS := 1250
GRADE_SUFFIX :=
else ifeq ($(GRADE),lmus_1g)
export LMUS_CORE_PERIOD_PS := 1000
GRADE_SUFFIX := _1g
else
$(error GRADE is one of $(GRADES))
endif
export LMUS_GRADE := $(GRADE)
BUILD ?= build/flow$(GRADE_SUFFIX)
CHECKS ?= build/checks$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_RESULTS ?= build/signoff/$(GRADE)
POWER_LIMITS ?= signoff/$(GRADE).limits.toml
REPORTS ?= build/reports$(GRADE_SUFFIX)
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES := func shift

export THREADS
export DESIGN_SETUP := flow/lmus/setup.tcl
export DESIGN_DIR := flow/lmus

FLOW_LIB := flow/lib/read.tcl flow/lib/rc.tcl
DESIGN_SCRIPTS := $(wildcard flow/lmus/*.tcl)
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: ci model-test function all synth floorplan gplace place cts route eco final views signoff signoff-grade ci-flow equivalence early check-floorplan \
        test-check-floorplan test-ci-checks clean-flow FORCE
.DELETE_ON_ERROR:

all: views

# a stage reruns only when the checksum of its inputs changes
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(BUILD)/synth.sum: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(DESIGN_SETUP) constraints/func.sdc
$(BUILD)/synth/lmus.v: $(BUILD)/synth.sum
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
synth: $(BUILD)/synth/lmus.v

# floorplan: die, macros, taps, grid, pins, scan flops and slices
$(BUILD)/floorplan.sum: $(BUILD)/synth/lmus.v flow/lib/floorplan.tcl $(FLOW_LIB) $(DESIGN_SCRIPTS) $(SDC) tools/tools.mk
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/lmus.v $(PNR_RUN) flow/lib/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || (tail -30 $(@D)/floorplan.log; exit 1)
floorplan: $(BUILD)/floorplan/floorplan.odb

# global placement and scan chains
$(BUILD)/gplace.sum: $(BUILD)/floorplan/floorplan.odb flow/lib/gplace.tcl $(FLOW_LIB) $(DESIGN_SCRIPTS) $(SDC) tools/tools.mk
$(BUILD)/gplace/gplace.odb: $(BUILD)/gplace.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/floorplan/floorplan.odb $(PNR_RUN) flow/lib/gplace.tcl > $(@D)/gplace.log 2>&1 \
	    || (tail -30 $(@D)/gplace.log; exit 1)
gplace: $(BUILD)/gplace/gplace.odb

# detailed placement and repair at the slow corner
$(BUILD)/place.sum: $(BUILD)/gplace/gplace.odb flow/lib/place.tcl $(FLOW_LIB) $(DESIGN_SCRIPTS) $(SDC) tools/tools.mk
$(BUILD)/place/place.odb: $(BUILD)/place.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/gplace/gplace.odb $(PNR_RUN) flow/lib/place.tcl > $(@D)/place.log 2>&1 \
	    || (tail -30 $(@D)/place.log; exit 1)

# slack per mode and corner, at the slow corner alone before the tree
CORNERS := slow fast
include flow/views.mk
define timing_report
$(BUILD)/$(1)/timing_$(2)_$(3).rpt: $(BUILD)/$(1)/$(4) flow/lib/report.tcl
	STAGE=$(1) STAGE_DIR=$$(@D) PREVIOUS_DB=$$< MODE=$(2) CORNERS=$(3) $$(PNR_RUN) flow/lib/report.tcl \
	    > $$(@D)/timing_$(2)_$(3).log 2>&1 || (tail -30 $$(@D)/timing_$(2)_$(3).log; exit 1)
endef
$(foreach mode,$(MODES),$(eval $(call timing_report,place,$(mode),slow,place.odb)))
$(foreach stage,cts route eco,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
    $(eval $(call timing_report,$(stage),$(mode),$(corner),$(stage).odb)))))
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_report,final,$(mode),$(corner),lmus.odb))))
STAGE_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(2),$(BUILD)/$(1)/timing_$(mode)_$(corner).rpt))

place: $(call STAGE_REPORTS,place,slow)
	@cat $^

# clock tree, then repair at both corners
$(BUILD)/cts.sum: $(BUILD)/place/place.odb flow/lib/cts.tcl $(FLOW_LIB) $(DESIGN_SCRIPTS) $(SDC) tools/tools.mk
$(BUILD)/cts/cts.odb: $(BUILD)/cts.sum
	@mkdir -p $(@D)
	CORNERS="$(CORNERS)" STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/place/place.odb $(PNR_RUN) flow/lib/cts.tcl \
	    > $(@D)/cts.log 2>&1 || (tail -30 $(@D)/cts.log; exit 1)
cts: $(call STAGE_REPORTS,cts,$(CORNERS))
	@grep -h "^clock:" $(BUILD)/cts/cts.log | grep -v " on clknet"
	@cat $^

# global and detailed routing, fill
$(BUILD)/route.sum: $(BUILD)/cts/cts.odb flow/lib/route.tcl $(FLOW_LIB) $(DESIGN_SCRIPTS) $(SDC) tools/tools.mk
$(BUILD)/route/route.odb: $(BUILD)/route.sum
	@mkdir -p $(@D)
	CORNERS="$(CORNERS)" STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/cts/cts.odb $(PNR_RUN) flow/lib/route.tcl \
	    > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; exit 1)
route: $(call STAGE_REPORTS,route,$(CORNERS))
	@grep -h "^route:\|GRT-9010\|GRT-9011" $(BUILD)/route/route.log
	@cat $^

# ECO on the routed database: extracted timing at both corners, repair of what is left, incremental routing
$(BUILD)/eco.sum: $(BUILD)/route/route.odb flow/lib/eco.tcl $(FLOW_LIB) $(DESIGN_SCRIPTS) $(SDC) tools/tools.mk
$(BUILD)/eco/eco.odb: $(BUILD)/eco.sum
	@mkdir -p $(@D)
	CORNERS="$(CORNERS)" STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/route/route.odb $(PNR_RUN) flow/lib/eco.tcl \
	    > $(@D)/eco.log 2>&1 || (grep "^eco:" $(@D)/eco.log; tail -30 $(@D)/eco.log; exit 1)
	@grep "^eco:" $(@D)/eco.log | grep -v "^eco: added\|^eco: resized"

# the stage fails on a miss in any mode at either corner
$(BUILD)/eco/timing.txt: $(call STAGE_REPORTS,eco,$(CORNERS))
	@cat $^
	@if grep -h "wns -" $^; then echo "eco: timing still missed after the ECO"; exit 1; fi
	@cat $^ > $@
eco: $(BUILD)/eco/timing.txt

# final database, netlist, GDS and picture
PLATFORM = $(FLOW_HOME)/platforms/asap7
SETTING = $(shell echo 'source $(DESIGN_SETUP); puts [join $$$(1)]' | tclsh)
$(BUILD)/final.sum: $(BUILD)/eco/eco.odb $(BUILD)/eco/timing.txt flow/lib/final.tcl flow/lib/merge_gds.py flow/lib/picture.py $(FLOW_LIB) \
    $(DESIGN_SETUP) tools/tools.mk
$(BUILD)/final/lmus.odb: $(BUILD)/final.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) PREVIOUS_DB=$(BUILD)/eco/eco.odb $(PNR_RUN) flow/lib/final.tcl > $(@D)/final.log 2>&1 \
	    || (tail -30 $(@D)/final.log; exit 1)
	python3 flow/lib/merge_gds.py --def $(@D)/lmus.def --top lmus --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(call SETTING,tech_lef) $(call SETTING,cell_lefs) $(call SETTING,macro_lefs) \
	    --gds $(call SETTING,cell_gds) --empty $(call SETTING,macro_cells) --out $(@D)/lmus.gds \
	    > $(@D)/merge.log 2>&1 || (tail -30 $(@D)/merge.log; exit 1)
	python3 flow/lib/picture.py --def $(@D)/lmus.def --lef $(call SETTING,cell_lefs) $(call SETTING,macro_lefs) \
	    --width 700 --out doc/layout$(GRADE_SUFFIX).png > $(@D)/picture.log 2>&1 || (tail -30 $(@D)/picture.log; exit 1)
final: $(call STAGE_REPORTS,final,$(CORNERS))
	@cat $^

# hand-off views, each mode and corner in a session of its own (flow/views.mk)
views: hand-off-views final
	@ls $(VIEWS)

# every stage of both grades from a clean checkout, each grade's sign-off and layout checks, then the checks of the
# RTL and of the checks themselves, which the grades share
GRADE_CHECKS ?= reset-xcheck-netlist slvt-share slice-check spare-check scan-shift clock-tree clock-tree-final \
    test-clock-tree-memories integration-trial
SHARED_CHECKS ?= reset-xcheck memory-gating step-length lanes-range test-checks test-integration-trial mutant-proof \
    test-mutant-proof mutant-equivalence test-mutant-equivalence
SIGNOFF_FLAGS ?=
signoff:
	verdict=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || verdict=1; done; \
	$(if $(strip $(SHARED_CHECKS)),$(MAKE) -k $(SHARED_CHECKS) || verdict=1;) \
	exit $$verdict

signoff-grade: views design_1g.json
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log; verdict=$$?; \
	    $(if $(strip $(GRADE_CHECKS)),$(MAKE) -k $(GRADE_CHECKS) || verdict=1;) \
	    exit $$verdict

# continuous integration: constraints, placement and grid after global placement
$(BUILD)/gplace/checks_%.log: $(BUILD)/gplace/gplace.odb flow/lib/checks.tcl
	STAGE_DIR=$(@D) PREVIOUS_DB=$< MODE=$* $(PNR_RUN) flow/lib/checks.tcl > $@.new 2>&1 || (cat $@.new; exit 1)
	@if grep -n $(UNMATCHED_MESSAGES) $@.new $(BUILD)/floorplan/floorplan.log $(BUILD)/gplace/gplace.log; then \
	    echo "a constraint matches nothing"; exit 1; fi
	@mv $@.new $@
ci-flow: $(foreach mode,$(MODES),$(BUILD)/gplace/checks_$(mode).log) check-floorplan

# those checks must catch a constraint that matches nothing, an input left without a delay and a register left
# without a clock among the spare flops
BAD_SDC := $(BUILD)/test/bad_constraints
test-ci-checks: $(BUILD)/gplace/gplace.odb flow/lib/checks.tcl
	python3 tests/cases/bad_constraints/generate.py constraints/func.sdc $(BAD_SDC)
	-STAGE_DIR=$(BAD_SDC) PREVIOUS_DB=$< MODE=func CHECK_SDC=$(BAD_SDC)/unmatched.sdc $(PNR_RUN) flow/lib/checks.tcl \
	    > $(BAD_SDC)/unmatched.log 2>&1
	grep -q $(UNMATCHED_MESSAGES) $(BAD_SDC)/unmatched.log
	! STAGE_DIR=$(BAD_SDC) PREVIOUS_DB=$< MODE=func CHECK_SDC=$(BAD_SDC)/unconstrained.sdc $(PNR_RUN) flow/lib/checks.tcl \
	    > $(BAD_SDC)/unconstrained.log 2>&1
	grep -q "^checks: .*check_setup in func" $(BAD_SDC)/unconstrained.log
	! STAGE_DIR=$(BAD_SDC) PREVIOUS_DB=$< MODE=func CHECK_SDC=$(BAD_SDC)/unclocked.sdc $(PNR_RUN) flow/lib/checks.tcl \
	    > $(BAD_SDC)/unclocked.log 2>&1
	grep -q "^checks: .*check_setup in func" $(BAD_SDC)/unclocked.log
	@echo "the flow's checks catch all three broken constraints"

# equivalence of the last netlist of that flow with the RTL
equivalence: $(BUILD)/gplace/gplace.odb
	BUILD=$(BUILD) RTL_FILES="$(RTL_FILES)" $(EQUIV_RUN)

# early sign-off on the placed layout
early: $(BUILD)/gplace/gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/gplace/gplace.def

# floorplan and scan targets
check-floorplan: $(BUILD)/gplace/gplace.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/gplace/gplace.def --start-def $(BUILD)/floorplan/floorplan.def \
	    --setup $(DESIGN_SETUP)

# the check must fail on a bank turned into the other column's orientation, and only on that item
CASE := tests/cases/turned_macro
test-check-floorplan:
	@mkdir -p $(BUILD)/test
	python3 $(CASE)/generate.py --turn 5 $(BUILD)/test/turned_macro.def
	cmp $(CASE)/turned_macro.def $(BUILD)/test/turned_macro.def
	python3 $(CASE)/generate.py $(BUILD)/test/upright.def
	! python3 scripts/check_floorplan.py --def $(CASE)/turned_macro.def --setup $(DESIGN_SETUP) > $(BUILD)/test/turned_macro.txt
	grep -q "^FAIL macro_orientation: bank 5" $(BUILD)/test/turned_macro.txt
	-python3 scripts/check_floorplan.py --def $(BUILD)/test/upright.def --setup $(DESIGN_SETUP) > $(BUILD)/test/upright.txt
	grep -q "^PASS macro_orientation" $(BUILD)/test/upright.txt
	diff <(grep "^[PF]A" $(BUILD)/test/turned_macro.txt | grep -v macro_orientation | cut -d: -f1) \
	    <(grep "^[PF]A" $(BUILD)/test/upright.txt | grep -v macro_orientation | cut -d: -f1)
	@echo "the floorplan check fails on the turned bank"

clean-flow:
	rm -rf $(BUILD)

# model and function: model tests, then the bench, its coverage and its mutants on the RTL
model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/lmus.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# everything that continuous integration runs, each step counted, none skipped after a failure: the 800 MHz block
# through global placement with every step, then the 1 GHz grade's placement with its own checks and early sign-off
CI_STEPS := model-test function ci-flow test-ci-checks equivalence early test-check-floorplan reset-xcheck step-length lanes-range test-checks \
    memory-gating rate-check test-rate-check
CI_LAYOUT_CHECKS := slvt-share slice-check spare-check reset-xcheck-netlist scan-shift
CI_GRADE_STEPS := ci-flow early spare-check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS) $(CI_LAYOUT_CHECKS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step SLVT_INPUT=$(BUILD)/gplace/gplace.def SLICE_DEF=$(BUILD)/gplace/gplace.def \
	            SPARE_DEF=$(BUILD)/gplace/gplace.def SCAN_NETLIST=$(BUILD)/gplace/gplace.v; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	for step in $(CI_GRADE_STEPS); do \
	    echo "ci: $$step of lmus_1g"; \
	    if $(MAKE) --no-print-directory $$step GRADE=lmus_1g SPARE_DEF=build/flow_1g/gplace/gplace.def; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step of lmus_1g FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include scripts/checks.mk
include scripts/reports.mk

# the 1 GHz grade's design description, with its clocks
design_1g.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json --core-period-ns 1.0 --out $@
