BUILD ?= build/flow
SIGNOFF_RESULTS ?= build/signoff/lmus
REPORTS ?= build/reports
DESIGN_SETUP ?= flow/lmus/setup.tcl

# inputs, each can be given on the command line
BREAKDOWN_DB ?= $(BUILD)/final/lmus.odb
STAGE_DBS ?= $(BUILD)/cts/cts.odb $(BUILD)/route/route.odb $(BUILD)/eco/eco.odb $(BUILD)/final/lmus.odb
SYNTH_NETLIST ?= $(BUILD)/synth/lmus.v
FINAL_NETLIST ?= $(BUILD)/final/lmus.v
POWER_TABLE ?= $(SIGNOFF_RESULTS)/power/instances.tsv
SIGNOFF_REPORT ?= $(SIGNOFF_RESULTS)/report.json
ACTIVITY ?= $(SIGNOFF_RESULTS)/activity/activity.tcl
POWER_LIMITS ?= signoff/lmus.limits.toml
SLACK_DB ?= $(BUILD)/gplace/gplace.odb

.PHONY: reports test-reports slack-by-unit breakdown test-breakdown power-by-unit test-power-by-unit clock-gating test-clock-gating test-clock-gating-empty

reports: breakdown power-by-unit clock-gating
test-reports: test-breakdown test-power-by-unit test-clock-gating test-clock-gating-empty

# a run that stops early has no result line, so the line is required
define report_result
	@grep -q '^$(2): PASS' $(1) || (echo "$(2): no PASS line in $(1)"; exit 1)
endef

# worst setup slack in func at the slow corner by unit, endpoint kind and register, on placement parasitics; give
# CLOCK_TREE_BUILT=1 for a database behind the clock tree
slack-by-unit:
	@mkdir -p $(REPORTS)/slack
	STAGE_DIR=$(REPORTS)/slack SLACK_DB=$(SLACK_DB) $(PNR_RUN) scripts/slack_by_unit.tcl \
	    > $(REPORTS)/slack/slack_by_unit.log 2>&1 || (tail -20 $(REPORTS)/slack/slack_by_unit.log; exit 1)
	@grep -v '^read \|^\[INFO\|^generated-by\|^wrote ' $(REPORTS)/slack/slack_by_unit.log

# cells and area by kind, hold buffers by cause and stage, gated registers
breakdown:
	@mkdir -p $(REPORTS)/breakdown
	DB=$(BREAKDOWN_DB) STAGE_DBS="$(STAGE_DBS)" SYNTH_NETLIST=$(SYNTH_NETLIST) OUT_DIR=$(REPORTS)/breakdown \
	    $(PNR_RUN) scripts/breakdown.tcl > $(REPORTS)/breakdown/breakdown.log 2>&1 \
	    || (tail -20 $(REPORTS)/breakdown/breakdown.log; exit 1)
	@grep -v '^read \|^\[INFO\|^generated-by' $(REPORTS)/breakdown/breakdown.log
	$(call report_result,$(REPORTS)/breakdown/breakdown.log,breakdown)

# a buffer that no kind takes must stop the breakdown
test-breakdown:
	@mkdir -p $(REPORTS)/test
	DESIGN_SETUP=$(DESIGN_SETUP) OUT_DB=$(REPORTS)/test/breakdown_spare.odb $(PNR_RUN) tests/cases/breakdown/load.tcl \
	    > $(REPORTS)/test/breakdown_load.log 2>&1 || (tail -20 $(REPORTS)/test/breakdown_load.log; exit 1)
	-DB=$(REPORTS)/test/breakdown_spare.odb OUT_DIR=$(REPORTS)/test/breakdown $(PNR_RUN) scripts/breakdown.tcl \
	    > $(REPORTS)/test/breakdown_bad.log 2>&1
	@grep '^breakdown:' $(REPORTS)/test/breakdown_bad.log
	@grep -q '^breakdown: FAIL, 1 instance(s) in no kind: spare_buffer_0 ' $(REPORTS)/test/breakdown_bad.log \
	    || (echo "breakdown: the unclassified instance was not caught"; exit 1)
	@echo "breakdown: the unclassified instance was caught"

# power by group and unit, hold buffers by the breakdown's causes
power-by-unit: breakdown
	@mkdir -p $(REPORTS)/power
	python3 scripts/power_by_unit.py $(POWER_TABLE) $(SIGNOFF_REPORT) $(POWER_LIMITS) $(FINAL_NETLIST) \
	    --hold-causes $(REPORTS)/breakdown/hold_buffer_cells.tsv --out $(REPORTS)/power \
	    > $(REPORTS)/power/power_by_unit.log || (cat $(REPORTS)/power/power_by_unit.log; exit 1)
	@cat $(REPORTS)/power/power_by_unit.log
	$(call report_result,$(REPORTS)/power/power_by_unit.log,power-by-unit)

# a table cut inside a line, and one cut at a line end, must both stop it
test-power-by-unit:
	@mkdir -p $(REPORTS)/test
	@test -s $(POWER_TABLE) || (echo "power-by-unit: no power table $(POWER_TABLE) to cut"; exit 1)
	head -n 1000 $(POWER_TABLE) > $(REPORTS)/test/instances_cut.tsv
	sed -n 1001p $(POWER_TABLE) | cut -c 1-12 >> $(REPORTS)/test/instances_cut.tsv
	head -n 400000 $(POWER_TABLE) > $(REPORTS)/test/instances_short.tsv
	-python3 scripts/power_by_unit.py $(REPORTS)/test/instances_cut.tsv $(SIGNOFF_REPORT) $(POWER_LIMITS) \
	    $(FINAL_NETLIST) --out $(REPORTS)/test/power_cut > $(REPORTS)/test/power_cut.log
	-python3 scripts/power_by_unit.py $(REPORTS)/test/instances_short.tsv $(SIGNOFF_REPORT) $(POWER_LIMITS) \
	    $(FINAL_NETLIST) --out $(REPORTS)/test/power_short > $(REPORTS)/test/power_short.log
	@grep -h '^power-by-unit:' $(REPORTS)/test/power_cut.log $(REPORTS)/test/power_short.log
	@grep -q '^power-by-unit: FAIL, .*instances_cut.tsv line 1001: ' $(REPORTS)/test/power_cut.log \
	    && grep -q '^power-by-unit: FAIL, .* instances of the netlist are not in ' $(REPORTS)/test/power_short.log \
	    || (echo "power-by-unit: a cut power table was not caught"; exit 1)
	@echo "power-by-unit: both cut power tables were caught"

# clock gates, coverage and ungated registers at the workload
clock-gating:
	@mkdir -p $(REPORTS)/clock_gating
	python3 scripts/clock_gating.py $(FINAL_NETLIST) $(ACTIVITY) --power $(POWER_TABLE) --out $(REPORTS)/clock_gating \
	    > $(REPORTS)/clock_gating/clock_gating.log || (cat $(REPORTS)/clock_gating/clock_gating.log; exit 1)
	@cat $(REPORTS)/clock_gating/clock_gating.log
	$(call report_result,$(REPORTS)/clock_gating/clock_gating.log,clock-gating)

# a gate whose gated clock has no activity must stop it, not count as idle
test-clock-gating:
	@mkdir -p $(REPORTS)/test
	@test -s $(ACTIVITY) || (echo "clock-gating: no activity file $(ACTIVITY) to break"; exit 1)
	grep -v 'u_lane\.u_operand_gate\.u_cell\.GCLK)' $(ACTIVITY) > $(REPORTS)/test/activity_no_gclk.tcl
	-python3 scripts/clock_gating.py $(FINAL_NETLIST) $(REPORTS)/test/activity_no_gclk.tcl \
	    --out $(REPORTS)/test/clock_gating > $(REPORTS)/test/clock_gating_bad.log
	@grep '^clock-gating:' $(REPORTS)/test/clock_gating_bad.log
	@grep -q '^clock-gating: FAIL, no activity for g_lane\[.\]\.u_lane\.u_operand_gate\.u_cell\.GCLK$$' \
	    $(REPORTS)/test/clock_gating_bad.log || (echo "clock-gating: the missing pin was not caught"; exit 1)
	@echo "clock-gating: the missing pin was caught"

# a gate that clocks no register or memory must stop the report
GATE_NO_REGISTER = $(REPORTS)/test/gate_no_register
test-clock-gating-empty:
	@mkdir -p $(GATE_NO_REGISTER)
	python3 tests/cases/gate_no_register/generate.py $(FINAL_NETLIST) $(ACTIVITY) $(GATE_NO_REGISTER)
	-python3 scripts/clock_gating.py $(GATE_NO_REGISTER)/lmus.v $(GATE_NO_REGISTER)/activity.tcl \
	    --out $(GATE_NO_REGISTER)/out > $(GATE_NO_REGISTER)/clock_gating.log
	@grep '^clock-gating:' $(GATE_NO_REGISTER)/clock_gating.log
	@grep -q '^clock-gating: FAIL, 1 of the [0-9]* clock gates clock no register or memory, such as spare_gate$$' \
	    $(GATE_NO_REGISTER)/clock_gating.log || (echo "clock-gating: the gate that clocks nothing was not caught"; exit 1)
	@echo "clock-gating: the gate that clocks nothing was caught"
