CHECKS ?= build/checks
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x32.v
RTL_SIM_FILES = $(filter %_pkg.sv,$(RTL_FILES)) sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS) $(filter-out %_pkg.sv,$(RTL_FILES))
CELL_MODELS = $(CHECKS)/cells/primitives.v $(foreach flavor,R L SL,$(CHECKS)/cells/cells_$(flavor).v)
WORKLOAD := tests/cases/workload

# inputs of the layout checks, each can be given on the command line
SYNTH_NETLIST ?= $(BUILD)/synth/lmus.v
SCAN_NETLIST ?= $(BUILD)/final/lmus.v
FINAL_DEF ?= $(BUILD)/final/lmus.def
FINAL_DB ?= $(BUILD)/final/lmus.odb
PLACED_DB ?= $(BUILD)/place/place.odb
SLICE_SITES ?= $(BUILD)/floorplan/slices.tsv
SPARE_SITES ?= $(BUILD)/gplace/spares.tsv
SPARE_DEF ?= $(FINAL_DEF)
SLICE_DEF ?= $(FINAL_DEF)
SLVT_INPUT ?= $(FINAL_DEF)
CLOCK_TREE_DB ?= $(BUILD)/cts/cts.odb
DESIGN_SETUP ?= flow/lmus/setup.tcl

SLVT_LIMIT_PCT := 28
STEP_LIMIT_CYCLES := 16
SLICE_LIMIT_UM := 1.0
# the specification's reach of the spare cells (Spare cells)
SPARE_LIMITS := SPARE_SITE_REACH_UM=75 SPARE_CFG_REACH_UM=50 SPARE_FIX_REACH_UM=70 SPARE_FIX_WORST_UM=100

.PHONY: checks test-checks reset-xcheck reset-xcheck-netlist test-reset-xcheck step-length test-step-length \
        slvt-share test-slvt-share slice-check test-slice-check spare-check test-spare-check clock-tree clock-tree-final clock-tree-trial test-clock-tree \
        scan-shift test-scan-shift lanes-range pin-table test-pin-table test-clock-tree-memories memory-gating test-memory-gating

checks: reset-xcheck reset-xcheck-netlist memory-gating step-length lanes-range slvt-share slice-check spare-check scan-shift clock-tree clock-tree-final
test-checks: test-reset-xcheck test-memory-gating test-step-length test-slvt-share test-slice-check test-spare-check test-scan-shift test-clock-tree \
             test-pin-table

$(CELL_MODELS) &: scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(CHECKS)/cells

# the result line must be there too, since a run that stops early is a failure
define expect_pass
	@cat $(1); grep -q '^$(2): PASS' $(1) || (echo "$(2): no PASS line in $(1)"; exit 1)
endef
define expect_fail
	@cat $(1); grep -q '^$(2): FAIL' $(1) || (echo "$(2): the bad input was not caught"; exit 1)
	@echo "$(2): the bad input was caught"
endef

# four-state reset simulation
reset-xcheck:
	@mkdir -p $(CHECKS)
	$(SIM_RUN) +incdir+scripts $(RTL_SIM_FILES) scripts/reset_xcheck.sv $(SIM_TOP) reset_xcheck +case=$(WORKLOAD) \
	    > $(CHECKS)/reset_xcheck_rtl.log 2>&1 || (cat $(CHECKS)/reset_xcheck_rtl.log; exit 1)
	$(call expect_pass,$(CHECKS)/reset_xcheck_rtl.log,reset-xcheck)

reset-xcheck-netlist: $(CELL_MODELS)
	@test -f $(SYNTH_NETLIST) || (echo "reset-xcheck: FAIL, no netlist $(SYNTH_NETLIST)"; exit 1)
	$(SIM_RUN) $(SIM_NETLIST_OPTIONS) +incdir+scripts $(CELL_MODELS) $(MACRO_MODELS) $(SYNTH_NETLIST) \
	    scripts/reset_xcheck.sv $(SIM_TOP) reset_xcheck +case=$(WORKLOAD) \
	    > $(CHECKS)/reset_xcheck_netlist.log 2>&1 || (cat $(CHECKS)/reset_xcheck_netlist.log; exit 1)
	$(call expect_pass,$(CHECKS)/reset_xcheck_netlist.log,reset-xcheck)

test-reset-xcheck:
	@mkdir -p $(CHECKS)
	-$(SIM_RUN) +incdir+scripts $(filter-out rtl/lmus_reset_sync.sv,$(RTL_SIM_FILES)) \
	    tests/cases/xcheck_no_reset/lmus_reset_sync.sv scripts/reset_xcheck.sv $(SIM_TOP) reset_xcheck +case=$(WORKLOAD) \
	    > $(CHECKS)/reset_xcheck_bad.log 2>&1
	$(call expect_fail,$(CHECKS)/reset_xcheck_bad.log,reset-xcheck)

# elimination step, index to index
step-length:
	@mkdir -p $(CHECKS)
	$(SIM_RUN) +incdir+scripts $(RTL_SIM_FILES) scripts/step_length.sv $(SIM_TOP) step_length +case=$(WORKLOAD) \
	    > $(CHECKS)/step_trace.log 2> $(CHECKS)/step_sim.log || (cat $(CHECKS)/step_sim.log; exit 1)
	tclsh scripts/step_length.tcl $(CHECKS)/step_trace.log $(STEP_LIMIT_CYCLES) | tee $(CHECKS)/step_length.log
	$(call expect_pass,$(CHECKS)/step_length.log,step-length)

test-step-length:
	@mkdir -p $(CHECKS)
	-tclsh scripts/step_length.tcl tests/cases/step_long/trace.log $(STEP_LIMIT_CYCLES) > $(CHECKS)/step_length_bad.log
	$(call expect_fail,$(CHECKS)/step_length_bad.log,step-length)

# elaboration must stop outside 2 to 3 lanes, with the design's message
lanes-range:
	@mkdir -p $(CHECKS)
	@for lanes in 1 2 3 4; do \
	    $(SIM_ELAB) $(SIM_TOP) lmus $(SIM_PARAMETER) LANES=$$lanes $(RTL_SIM_FILES) > $(CHECKS)/lanes_$$lanes.log 2>&1; \
	    echo "$$lanes $$?"; \
	done > $(CHECKS)/lanes_range.txt
	@cat $(CHECKS)/lanes_range.txt
	grep -qx "2 0" $(CHECKS)/lanes_range.txt
	grep -qx "3 0" $(CHECKS)/lanes_range.txt
	grep -q "LANES is 1, but" $(CHECKS)/lanes_1.log
	grep -q "LANES is 4, but" $(CHECKS)/lanes_4.log
	! grep -qx "[14] 0" $(CHECKS)/lanes_range.txt
	@echo "lanes-range: PASS, 2 and 3 lanes elaborate, 1 and 4 stop"

# pin table of the integration notes, from the final DEF
pin-table:
	python3 scripts/pin_table.py $(FINAL_DEF) --doc doc/integration.rst

test-pin-table:
	@mkdir -p $(CHECKS)
	! python3 scripts/pin_table.py tests/cases/pin_table/off_edge.def 2> $(CHECKS)/pin_table_bad.log
	diff tests/cases/pin_table/expected.txt $(CHECKS)/pin_table_bad.log
	@echo "pin-table: the pin off the die edge was caught"

# threshold flavors
slvt-share:
	@mkdir -p $(CHECKS)
	tclsh scripts/slvt_share.tcl $(SLVT_INPUT) $(SLVT_LIMIT_PCT) > $(CHECKS)/slvt_share.log \
	    || (cat $(CHECKS)/slvt_share.log; exit 1)
	$(call expect_pass,$(CHECKS)/slvt_share.log,slvt-share)

test-slvt-share:
	@mkdir -p $(CHECKS)
	-tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy/slvt_heavy.def $(SLVT_LIMIT_PCT) > $(CHECKS)/slvt_share_bad.log
	$(call expect_fail,$(CHECKS)/slvt_share_bad.log,slvt-share)

# sliced registers against their scripted sites
slice-check:
	@mkdir -p $(CHECKS)
	tclsh scripts/slice_check.tcl $(SLICE_SITES) $(SLICE_DEF) $(SLICE_LIMIT_UM) > $(CHECKS)/slice_check.log \
	    || (cat $(CHECKS)/slice_check.log; exit 1)
	$(call expect_pass,$(CHECKS)/slice_check.log,slice-check)

test-slice-check:
	@mkdir -p $(CHECKS)
	-tclsh scripts/slice_check.tcl tests/cases/slice_moved/slices.tsv tests/cases/slice_moved/slice_moved.def \
	    $(SLICE_LIMIT_UM) > $(CHECKS)/slice_check_bad.log
	$(call expect_fail,$(CHECKS)/slice_check_bad.log,slice-check)

# spare cells by kind, unused, where the flow placed them and within reach of every control unit
spare-check:
	@mkdir -p $(CHECKS)
	DESIGN_SETUP=$(DESIGN_SETUP) SPARE_DEF=$(SPARE_DEF) SPARE_SITES=$(SPARE_SITES) $(SPARE_LIMITS) \
	    $(PNR_RUN) scripts/spare_check.tcl > $(CHECKS)/spare_check.log 2>&1 || true
	@grep -v '^read \|^\[INFO\|^generated-by' $(CHECKS)/spare_check.log
	@grep -q '^spare-check: PASS' $(CHECKS)/spare_check.log || (echo "spare-check: no PASS line"; exit 1)

# the check must fail on a spare input that a functional net took, and on a kind missing near the AXI port
SPARE_BASE_DEF ?= $(BUILD)/gplace/gplace.def
test-spare-check:
	@mkdir -p $(CHECKS)/spare_bad
	python3 tests/cases/spare_taken/generate.py $(SPARE_BASE_DEF) $(CHECKS)/spare_bad/taken.def
	-DESIGN_SETUP=$(DESIGN_SETUP) SPARE_DEF=$(CHECKS)/spare_bad/taken.def SPARE_SITES=$(BUILD)/gplace/spares.tsv \
	    $(SPARE_LIMITS) $(PNR_RUN) scripts/spare_check.tcl > $(CHECKS)/spare_bad/taken.log 2>&1
	grep -q '^spare-check: MISS, spare_00_nand2_0 (A is on' $(CHECKS)/spare_bad/taken.log
	python3 tests/cases/spare_missing/generate.py $(SPARE_BASE_DEF) $(BUILD)/gplace/spares.tsv \
	    $(CHECKS)/spare_bad/missing.def $(CHECKS)/spare_bad/missing.tsv
	-DESIGN_SETUP=$(DESIGN_SETUP) SPARE_DEF=$(CHECKS)/spare_bad/missing.def SPARE_SITES=$(CHECKS)/spare_bad/missing.tsv \
	    $(SPARE_LIMITS) $(PNR_RUN) scripts/spare_check.tcl > $(CHECKS)/spare_bad/missing.log 2>&1
	grep -q '^spare-check: MISS, u_axil: a fix finds its 6 XNOR2x1' $(CHECKS)/spare_bad/missing.log
	$(call expect_fail,$(CHECKS)/spare_bad/taken.log,spare-check)
	$(call expect_fail,$(CHECKS)/spare_bad/missing.log,spare-check)

# clock tree insertion, skew and the latency of the two clocks at the bridge, one corner a session
CLOCK_TREE_ENV = DESIGN_SETUP=$(DESIGN_SETUP) INSERTION_LIMIT_PS=350 SKEW_LIMIT_PS=80 BRIDGE_PATTERN='u_axil.*' MEMORY_COUNT=9

clock-tree:
	@mkdir -p $(CHECKS)
	$(CLOCK_TREE_ENV) CLOCK_TREE_DB=$(CLOCK_TREE_DB) WORK_DIR=$(CHECKS) CORNER=slow $(PNR_RUN) scripts/clock_tree.tcl \
	    > $(CHECKS)/clock_tree_slow.log 2>&1; grep '^clock-tree\|^clk_core\|^memories\|^bridge' $(CHECKS)/clock_tree_slow.log
	$(CLOCK_TREE_ENV) CLOCK_TREE_DB=$(CLOCK_TREE_DB) WORK_DIR=$(CHECKS) CORNER=fast $(PNR_RUN) scripts/clock_tree.tcl \
	    > $(CHECKS)/clock_tree_fast.log 2>&1; grep '^clock-tree\|^clk_core\|^memories\|^bridge' $(CHECKS)/clock_tree_fast.log
	@grep -q '^clock-tree: PASS' $(CHECKS)/clock_tree_slow.log && grep -q '^clock-tree: PASS' $(CHECKS)/clock_tree_fast.log \
	    || (echo "clock-tree: FAIL, see $(CHECKS)/clock_tree_slow.log and $(CHECKS)/clock_tree_fast.log"; exit 1)

clock-tree-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-tree CLOCK_TREE_DB=$(FINAL_DB) CHECKS=$(CHECKS)/final

# a stock tree on the placed database, only to see the check run
clock-tree-trial:
	@mkdir -p $(CHECKS)/trial
	DESIGN_SETUP=$(DESIGN_SETUP) PLACED_DB=$(PLACED_DB) OUT_DB=$(CHECKS)/trial/cts.odb \
	    $(PNR_RUN) scripts/clock_tree_trial.tcl > $(CHECKS)/trial/cts.log 2>&1 || (tail -20 $(CHECKS)/trial/cts.log; exit 1)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-tree CLOCK_TREE_DB=$(CHECKS)/trial/cts.odb CHECKS=$(CHECKS)/trial

test-clock-tree:
	@mkdir -p $(CHECKS)
	DESIGN_SETUP=$(DESIGN_SETUP) OUT_DB=$(CHECKS)/clock_skewed.odb $(PNR_RUN) tests/cases/clock_skewed/place.tcl \
	    > $(CHECKS)/clock_skewed_place.log 2>&1 || (tail -20 $(CHECKS)/clock_skewed_place.log; exit 1)
	-$(CLOCK_TREE_ENV) MEMORY_COUNT=0 CLOCK_TREE_DB=$(CHECKS)/clock_skewed.odb WORK_DIR=$(CHECKS) CORNER=slow \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(CHECKS)/clock_tree_bad.log 2>&1
	@grep '^clock-tree\|^clk_core\|^memories\|^bridge' $(CHECKS)/clock_tree_bad.log
	@grep -q '^clock-tree: FAIL, 1 of 3 limits' $(CHECKS)/clock_tree_bad.log || (echo "clock-tree: the bad input was not caught"; exit 1)
	@echo "clock-tree: the bad input was caught"

# a memory clocked twelve buffers late must miss the memories' limit alone, on the flow's clock-tree database
test-clock-tree-memories:
	@mkdir -p $(CHECKS)
	DESIGN_SETUP=$(DESIGN_SETUP) CLOCK_TREE_DB=$(CLOCK_TREE_DB) OUT_DB=$(CHECKS)/memory_clock_late.odb \
	    $(PNR_RUN) tests/cases/memory_clock_late/delay.tcl > $(CHECKS)/memory_clock_late.log 2>&1 \
	    || (tail -20 $(CHECKS)/memory_clock_late.log; exit 1)
	-$(CLOCK_TREE_ENV) CLOCK_TREE_DB=$(CHECKS)/memory_clock_late.odb WORK_DIR=$(CHECKS) CORNER=slow $(PNR_RUN) \
	    scripts/clock_tree.tcl > $(CHECKS)/clock_tree_memory_bad.log 2>&1
	@grep '^clock-tree\|^clk_core\|^memories\|^bridge' $(CHECKS)/clock_tree_memory_bad.log
	@grep -q '^memories at slow: .* MISS$$' $(CHECKS)/clock_tree_memory_bad.log \
	    && grep -q '^clock-tree: FAIL, 1 of 3 limits' $(CHECKS)/clock_tree_memory_bad.log \
	    || (echo "clock-tree: the late memory was not caught"; exit 1)
	@echo "clock-tree: the late memory was caught"

# every bench run with each memory beside a twin on the free-running clock, for the memories' clock gates
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
MEMORY_GATING = $(CHECKS)/memory_gating

memory-gating:
	@mkdir -p $(MEMORY_GATING)/good
	@for run in $(BENCH_RUNS); do \
	    $(SIM_RUN) $(RTL_SIM_FILES) tb/lmus_tb.sv scripts/memory_gating.sv $(SIM_TOP) lmus_tb +test=$$run +period_ns=1.25 \
	        > $(MEMORY_GATING)/good/$$run.log 2>&1; \
	done
	python3 scripts/memory_gating.py $(foreach run,$(BENCH_RUNS),$(MEMORY_GATING)/good/$(run).log) > $(MEMORY_GATING)/good.log
	$(call expect_pass,$(MEMORY_GATING)/good.log,memory-gating)

# the gate opened a cycle late must fail
test-memory-gating:
	@mkdir -p $(MEMORY_GATING)/late
	-$(SIM_RUN) $(filter-out rtl/lmus_sram_256x64.sv,$(RTL_SIM_FILES)) tests/cases/memory_gate_late/lmus_sram_256x64.sv \
	    tb/lmus_tb.sv scripts/memory_gating.sv $(SIM_TOP) lmus_tb +test=workload +period_ns=1.25 \
	    > $(MEMORY_GATING)/late/workload.log 2>&1
	-python3 scripts/memory_gating.py $(MEMORY_GATING)/late/workload.log > $(MEMORY_GATING)/late.log
	$(call expect_fail,$(MEMORY_GATING)/late.log,memory-gating)

# scan chains traced in the stitched netlist, then shifted through
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	DESIGN_SETUP=$(DESIGN_SETUP) SCAN_NETLIST=$(SCAN_NETLIST) CHAIN_LENGTHS=$(CHECKS)/chains.hex \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(CHECKS)/scan_chains.log 2>&1; grep '^scan-chains\|^chain' $(CHECKS)/scan_chains.log
	@grep -q '^scan-chains: PASS' $(CHECKS)/scan_chains.log || (echo "scan-shift: FAIL, the chains do not trace"; exit 1)
	$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) scripts/scan_shift.sv \
	    $(SIM_TOP) scan_shift +chains=$(CHECKS)/chains.hex > $(CHECKS)/scan_shift.log 2>&1 || (cat $(CHECKS)/scan_shift.log; exit 1)
	$(call expect_pass,$(CHECKS)/scan_shift.log,scan-shift)

test-scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	DESIGN_SETUP=$(DESIGN_SETUP) SCAN_NETLIST=tests/cases/scan_gated/lmus.v CHAIN_LENGTHS=$(CHECKS)/chains_bad.hex \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(CHECKS)/scan_chains_bad.log 2>&1 || (cat $(CHECKS)/scan_chains_bad.log; exit 1)
	-$(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODELS) tests/cases/scan_gated/lmus.v scripts/scan_shift.sv \
	    $(SIM_TOP) scan_shift +chains=$(CHECKS)/chains_bad.hex > $(CHECKS)/scan_shift_bad.log 2>&1
	$(call expect_fail,$(CHECKS)/scan_shift_bad.log,scan-shift)

# the issue-pick mutant against the original in the schedule model, to a bound, and a caught mutant that must fail
MUTANT_PROOF ?= build/mutant-proof
MUTANT_PROOF_CYCLES := 40

.PHONY: mutant-proof test-mutant-proof

mutant-proof:
	@mkdir -p $(MUTANT_PROOF)
	python3 scripts/mutant_proof/run.py slot-valid --work $(MUTANT_PROOF) --depth $(MUTANT_PROOF_CYCLES) \
	    --seconds 2400 > $(MUTANT_PROOF)/slot_valid.log || (cat $(MUTANT_PROOF)/slot_valid.log; exit 1)
	$(call expect_pass,$(MUTANT_PROOF)/slot_valid.log,mutant-proof)

test-mutant-proof:
	@mkdir -p $(MUTANT_PROOF)
	-python3 scripts/mutant_proof/run.py first-column --work $(MUTANT_PROOF) --depth $(MUTANT_PROOF_CYCLES) \
	    --seconds 600 > $(MUTANT_PROOF)/first_column.log
	$(call expect_fail,$(MUTANT_PROOF)/first_column.log,mutant-proof)

# the issue-pick mutant's outputs against the original's, with the data path and the multipliers' products tied by
# consistency, from reset to a depth (scripts/mutant_proof/README.rst); and a mutant that leaves out the column entry
# that the issue-pick mutant delays, whose difference the same check must find within the same depth
MUTANT_EQUIVALENCE ?= build/mutant-equivalence
MUTANT_EQUIVALENCE_CYCLES ?= 44
MUTANT_EQUIVALENCE_SECONDS ?= 3600
# the lanes' results and the pivot pipes' scaled values and diagonal updates cut out as functions too
MUTANT_EQUIVALENCE_OPTIONS ?= --lane-results --pivot-functions

.PHONY: mutant-equivalence test-mutant-equivalence mutant-block-equivalence

mutant-equivalence:
	@mkdir -p $(MUTANT_EQUIVALENCE)
	python3 scripts/mutant_proof/equivalence.py slot-valid $(MUTANT_EQUIVALENCE_OPTIONS) --work $(MUTANT_EQUIVALENCE) \
	    --depth $(MUTANT_EQUIVALENCE_CYCLES) --seconds $(MUTANT_EQUIVALENCE_SECONDS) \
	    > $(MUTANT_EQUIVALENCE)/slot_valid.log || (cat $(MUTANT_EQUIVALENCE)/slot_valid.log; exit 1)
	$(call expect_pass,$(MUTANT_EQUIVALENCE)/slot_valid.log,mutant-equivalence)

# a time-out also prints FAIL, so the bad mutant must fail with a difference that the replay places in a cycle
test-mutant-equivalence:
	@mkdir -p $(MUTANT_EQUIVALENCE)
	-python3 scripts/mutant_proof/equivalence.py first-column-pair-1 $(MUTANT_EQUIVALENCE_OPTIONS) \
	    --work $(MUTANT_EQUIVALENCE) --depth $(MUTANT_EQUIVALENCE_CYCLES) --seconds $(MUTANT_EQUIVALENCE_SECONDS) \
	    > $(MUTANT_EQUIVALENCE)/first_column_pair_1.log
	@grep -q '^mutant-equivalence: FAIL, first-column-pair-1: an output differs' \
	    $(MUTANT_EQUIVALENCE)/first_column_pair_1.log \
	    || (cat $(MUTANT_EQUIVALENCE)/first_column_pair_1.log; \
	        echo "mutant-equivalence: the bad mutant failed without a difference"; exit 1)
	$(call expect_fail,$(MUTANT_EQUIVALENCE)/first_column_pair_1.log,mutant-equivalence)

# the same comparison with the core reset free after the first cycle; the pivot event's fields are then compared only
# while the event is valid, which the rate unit, their one reader, needs (rate-check below). It takes about two hours,
# so make signoff does not run it; runs/12-mutant-core-reset.rst records its runs
MUTANT_RESET_SECONDS ?= 9000

.PHONY: mutant-equivalence-reset test-mutant-equivalence-reset rate-check test-rate-check

mutant-equivalence-reset:
	@mkdir -p $(MUTANT_EQUIVALENCE)/reset
	python3 scripts/mutant_proof/equivalence.py slot-valid $(MUTANT_EQUIVALENCE_OPTIONS) --reset-free --qualified \
	    --work $(MUTANT_EQUIVALENCE)/reset --depth $(MUTANT_EQUIVALENCE_CYCLES) --seconds $(MUTANT_RESET_SECONDS) \
	    > $(MUTANT_EQUIVALENCE)/reset/slot_valid.log || (cat $(MUTANT_EQUIVALENCE)/reset/slot_valid.log; exit 1)
	$(call expect_pass,$(MUTANT_EQUIVALENCE)/reset/slot_valid.log,mutant-equivalence)

test-mutant-equivalence-reset:
	@mkdir -p $(MUTANT_EQUIVALENCE)/reset
	-python3 scripts/mutant_proof/equivalence.py first-column-pair-1 $(MUTANT_EQUIVALENCE_OPTIONS) --reset-free \
	    --qualified --work $(MUTANT_EQUIVALENCE)/reset --depth $(MUTANT_EQUIVALENCE_CYCLES) \
	    --seconds $(MUTANT_RESET_SECONDS) > $(MUTANT_EQUIVALENCE)/reset/first_column_pair_1.log
	@grep -q '^mutant-equivalence: FAIL, first-column-pair-1: an output differs' \
	    $(MUTANT_EQUIVALENCE)/reset/first_column_pair_1.log \
	    || (cat $(MUTANT_EQUIVALENCE)/reset/first_column_pair_1.log; \
	        echo "mutant-equivalence: the bad mutant failed without a difference"; exit 1)
	$(call expect_fail,$(MUTANT_EQUIVALENCE)/reset/first_column_pair_1.log,mutant-equivalence)

# the rate unit ignores the pivot event's fields in cycles without the event, after any reset and without bound; and a
# rate unit that sets its log stage's valid bit in reset, which the check must find not equivalent
RATE_CHECK ?= $(BUILD)/rate-check
# the table's wrapper, with its clock gate, is a box compared at its pins: with the gate inside, the search for a
# relation between the registers ran out of time
RATE_FILES := rtl/lmus_tables_pkg.sv rtl/lmus_clock_gate.sv scripts/mutant_proof/table_box.sv rtl/lmus_rate.sv
RATE_CHECK_ENV = DESIGN_SETUP=$(DESIGN_SETUP) MASKED=scripts/mutant_proof/rate_masked.sv WORK=$(RATE_CHECK) \
    THREADS=$(THREADS)

rate-check:
	@mkdir -p $(RATE_CHECK)
	$(RATE_CHECK_ENV) RATE_FILES="$(RATE_FILES)" $(RATE_EQUIV_RUN) > $(RATE_CHECK)/rate_check.log 2>&1 \
	    || (cat $(RATE_CHECK)/rate_check.log; exit 1)
	$(call expect_pass,$(RATE_CHECK)/rate_check.log,rate-check)

# only "not equivalent" counts: a check that gives no answer fails this test too
test-rate-check:
	@mkdir -p $(RATE_CHECK)/bad_rtl
	python3 scripts/mutant_proof/rate_bad.py rtl/lmus_rate.sv $(RATE_CHECK)/bad_rtl/lmus_rate.sv
	-$(RATE_CHECK_ENV) NAME=rate-check-bad RATE_FILES="$(filter-out rtl/lmus_rate.sv,$(RATE_FILES)) \
	    $(RATE_CHECK)/bad_rtl/lmus_rate.sv" $(RATE_EQUIV_RUN) > $(RATE_CHECK)/rate_check_bad.log 2>&1
	@grep -q '^rate-check: FAIL, rate-check-bad: an output of the rate unit depends' $(RATE_CHECK)/rate_check_bad.log \
	    || (cat $(RATE_CHECK)/rate_check_bad.log; echo "rate-check: the bad input failed without a difference"; exit 1)
	$(call expect_fail,$(RATE_CHECK)/rate_check_bad.log,rate-check)

# the same mutant against the design as written by the sequential equivalence check of the whole block
mutant-block-equivalence:
	@mkdir -p $(MUTANT_EQUIVALENCE)
	BUILD=$(BUILD) RTL_FILES="$(RTL_FILES)" MUTANT=slot-valid $(MUTANT_EQUIV_RUN) \
	    > $(MUTANT_EQUIVALENCE)/block_slot_valid.log 2>&1 || (cat $(MUTANT_EQUIVALENCE)/block_slot_valid.log; exit 1)
	$(call expect_pass,$(MUTANT_EQUIVALENCE)/block_slot_valid.log,mutant-block-equivalence)
