.PHONY: scan-shift xprop vt-mix

CHECKS_DIR := build/checks

# The derivative's defines, for its checks that run outside 2l-TARGET, where
# RTL_DEFINES is empty.
DERIVATIVE_DEFINES = $(patsubst RTL_DEFINES=%,%,$(filter RTL_DEFINES=%,$(DERIVATIVE_VARS)))
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES))

CHECK_CELL_MODELS := $(ASAP7)/verilog/stdcell
CHECK_CELLS := $(foreach group,SEQ INVBUF SIMPLE AO OA EMPTY,\
	$(foreach flavour,R L SL,$(CHECKS_DIR)/cells/$(group)_$(flavour).v))

# The kit models only its RVT cells. Renamed copies stand in for the LVT and
# SLVT cells, which have the same logic. Taps and fillers come from the empty
# models.
check_cell_source = $(if $(filter EMPTY,$1),$(CHECK_CELL_MODELS)/empty.v,\
	$(wildcard $(CHECK_CELL_MODELS)/asap7sc7p5t_$1_RVT_TT_*.v))

$(CHECKS_DIR)/cells/%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' \
		$(or $(call check_cell_source,$(firstword $(subst _, ,$*))),$(error no cell models for $*)) > $@

# scan shift through every chain of the placed netlist
SCAN_DB ?= $(PNR_DIR)/10_detail_place.odb
SCAN_REPORT ?= $(PNR_DIR)/scan_chains.rpt
SCAN_PLACED := $(CHECKS_DIR)/scan/csx.v
SCAN_NETLIST ?= $(SCAN_PLACED)
SCAN_TABLE := $(CHECKS_DIR)/scan/scan_chains_pkg.sv

$(SCAN_PLACED) $(SCAN_TABLE) &: tests/scan/chain_table.tcl $(SCAN_DB) $(SCAN_REPORT)
	mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_NETLIST=$(SCAN_PLACED) SCAN_TABLE=$(SCAN_TABLE) \
		$(PNR) -no_init -exit tests/scan/chain_table.tcl > $(CHECKS_DIR)/scan/chain_table.log 2>&1 \
		|| { grep -E '^FAIL|rror' $(CHECKS_DIR)/scan/chain_table.log; rm -f $(SCAN_TABLE); exit 1; }
	tail -1 $(CHECKS_DIR)/scan/chain_table.log

scan-shift: $(SCAN_TABLE) $(CHECK_CELLS)
	$(SIM_RUN) --top scan_shift_tb $(addprefix -v ,$(CHECK_CELLS)) rtl/macros/*.sv \
		$(SCAN_NETLIST) $(SCAN_TABLE) tests/scan/scan_shift_tb.sv > $(CHECKS_DIR)/scan/shift.log 2>&1 \
		|| { grep -E '^ERROR|^scan.shift|rror:' $(CHECKS_DIR)/scan/shift.log | head -40; exit 1; }
	grep -E '^scan.shift' $(CHECKS_DIR)/scan/shift.log
	grep -qE '^scan-shift: [1-9][0-9]* passed, 0 failed' $(CHECKS_DIR)/scan/shift.log

# four-state start and resets of the RTL, one log for each lane count
XPROP_RTL ?= $(RTL)
XPROP_LOG = $(CHECKS_DIR)/xprop/xprop_lanes$(LANES).log

xprop: $(CHECKS_DIR)/cells/SEQ_L.v
	mkdir -p $(CHECKS_DIR)/xprop
	$(SIM_RUN) --top xprop_tb -G LANES=$(LANES) $(SIM_DEFINES) -v $< rtl/macros/*.sv $(XPROP_RTL) tests/xprop/xprop_tb.sv \
		> $(XPROP_LOG) 2>&1 \
		|| { grep -E '^ERROR|^xprop|rror:' $(XPROP_LOG) | head -30; exit 1; }
	grep -E '^xprop' $(XPROP_LOG)
	grep -qE '^xprop: [1-9][0-9]* passed, 0 failed' $(XPROP_LOG)

# threshold mix of the placed layout
VT_INPUT ?= $(PLACED_DEF)

vt-mix: $(VT_INPUT)
	tclsh scripts/vt_mix.tcl $(VT_INPUT)

# unit benches, each alone in the simulator, with the derivative's defines
# under 2l-unit
UNIT_DIR ?= tests/unit
UNIT_SOURCES ?= rtl/macros/*.sv $(RTL)
UNIT_BENCHES = $(basename $(notdir $(wildcard $(UNIT_DIR)/*_tb.sv)))

.PHONY: unit

# A bench passes only if the simulator exits cleanly and its one verdict line is its own pass line.
unit: $(CHECKS_DIR)/cells/SEQ_L.v
	mkdir -p $(CHECKS_DIR)/unit
	passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
		log=$(CHECKS_DIR)/unit/$$bench.log; \
		if $(SIM_RUN) --top $$bench $(SIM_DEFINES) -v $< $(UNIT_SOURCES) model/csx_model_pkg.sv $(UNIT_DIR)/$$bench.sv > $$log 2>&1 \
			&& [ "$$(grep -E '^(PASS|FAIL)( |$$)' $$log)" = "PASS $$bench" ]; then \
			echo "pass $$bench"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$bench ($$log)"; grep -E '^ERROR|^FAIL|rror:' $$log | head -5 || true; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$passed -ne 0 ] && [ $$failed -eq 0 ]

# Each patch in tests/unit/faults is a survivor of a sign-off's mutants that a
# unit bench catches. It applies to a copy of the RTL, and the bench must end
# with its own FAIL line: a run that does not build or ends without a verdict
# fails the target too.
UNIT_FAULTS := second_read_skipped:csx_lane_drain_tb
UNIT_FAULT_DIR = $(CHECKS_DIR)/unit_faults

.PHONY: unit-faults
unit-faults: $(CHECKS_DIR)/cells/SEQ_L.v
	rm -rf $(UNIT_FAULT_DIR)
	status=0; \
	for pair in $(UNIT_FAULTS); do \
		fault=$${pair%%:*}; bench=$${pair#*:}; dir=$(UNIT_FAULT_DIR)/$$fault; \
		mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		patch -p1 --batch --quiet --no-backup-if-mismatch -d $$dir < tests/unit/faults/$$fault.patch || { status=1; continue; }; \
		$(SIM_RUN) --top $$bench $(SIM_DEFINES) -v $< $$dir/rtl/macros/*.sv $$(ls rtl/*.sv | sed "s|^rtl/|$$dir/rtl/|") \
			model/csx_model_pkg.sv $(UNIT_DIR)/$$bench.sv > $$dir/$$bench.log 2>&1 || true; \
		if [ "$$(grep -E '^(PASS|FAIL)( |$$)' $$dir/$$bench.log)" = "FAIL $$bench" ]; then \
			echo "caught $$fault by $$bench: $$(grep -m1 '^ERROR' $$dir/$$bench.log)"; \
		else \
			echo "MISSED $$fault: $$bench gave no FAIL verdict ($$dir/$$bench.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Listed miss (review ER8): one control state for every curve, which the RTL
# does not keep when a copy lands between the two issue stages. This run fails.
.PHONY: same-set
same-set: build/sim/cells/SEQ.v build/sim/cells/INVBUF.v
	mkdir -p build/sim
	$(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_CELLS)) $(BENCH_FILES) \
		+test=box_only_suite +part=4 +seed=16 +same_set +period_ns=$(BENCH_PERIOD) > build/sim/same_set.log 2>&1 || true
	grep -E '^(ERROR|BENCH)' build/sim/same_set.log | head -5
	grep -q '^BENCH PASS' build/sim/same_set.log
