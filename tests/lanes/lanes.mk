.PHONY: bench-lanes bench-lanes-faults bench-lanes-tb

# The locked bench with the lane patch applied to copies under build/lanes/tb:
# the gate check covers every lane and emitter, and the fill test holds one
# lane's queue at its room limit when ID reports two lanes. bench-lanes-tb
# builds the copies, which the two-lane sign-off reads as an extra bench.
LANES_DIR := build/lanes
LANES_PATCH := tests/lanes/lanes.patch
LANES_TB := $(LANES_DIR)/tb/csx_tb.sv
LANES_GATE := $(LANES_DIR)/tb/csx_gate_check.sv
LANES_BENCH = $(patsubst tb/csx_tb.sv,$(LANES_TB),$(BENCH_FILES))
LANES_PARALLEL ?= 3

# the two-lane build, as the defines of design_2l.json give it, at its clock
LANES_DEFINE := +define+CSX_LANES=2
LANES_PERIOD_TWO := 0.909

bench-lanes-tb: $(LANES_DIR)/tb/patched

$(LANES_DIR)/tb/patched: $(LANES_PATCH) tb/csx_tb.sv tb/csx_gate_check.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/csx_tb.sv tb/csx_gate_check.sv $(@D)
	patch -p2 --batch --quiet --no-backup-if-mismatch -d $(@D) < $(LANES_PATCH)
	touch $@

$(LANES_DIR)/runs.txt: FORCE
	mkdir -p $(@D)
	$(DESIGN_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@

# one job line for each run of the design's bench: set, kind, lanes, top, files, period
lanes_sim = $(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $1 $(addprefix -v ,$(SIM_CELLS)) $2
lanes_set = while read -r run; do \
		echo "$1|$$run|$2|$3|$(call lanes_sim,$4,$5) $$run +period_ns=$6"; \
	done < $(LANES_DIR)/runs.txt

bench-lanes: bench-lanes-tb $(LANES_DIR)/runs.txt $(SIM_CELLS)
	{ $(call lanes_set,bench-one-lane-0.833,bench,1,$(BENCH_TOP),$(LANES_BENCH),0.833); \
	  $(call lanes_set,bench-one-lane-0.909,bench,1,$(BENCH_TOP),$(LANES_BENCH),0.909); \
	  $(call lanes_set,bench-two-lanes-$(LANES_PERIOD_TWO),bench,2,$(BENCH_TOP),$(LANES_DEFINE) $(LANES_BENCH),$(LANES_PERIOD_TWO)); \
	  $(call lanes_set,gate-one-lane-0.909,gate,1,csx_gate_check,$(LANES_BENCH) $(LANES_GATE),0.909); \
	  $(call lanes_set,gate-two-lanes-$(LANES_PERIOD_TWO),gate,2,csx_gate_check,$(LANES_DEFINE) $(LANES_BENCH) $(LANES_GATE),$(LANES_PERIOD_TWO)); \
	} > $(LANES_DIR)/bench.jobs
	python3 tests/lanes/lanes_runs.py --parallel $(LANES_PARALLEL) --out $(LANES_DIR)/bench $(LANES_DIR)/bench.jobs \
		| tee $(LANES_DIR)/bench.txt

# Each fault applies to its own copy of the RTL and must fail the patched
# bench at two lanes: the dispatch faults in the fill test, the open gate in
# the gate check. The locked bench and gate check run with the same faults as
# findings, which show what the patch adds.
LANES_FAULTS := dispatch_ignores_room dispatch_waits_for_turn lane1_gate_open
LANES_FAULT_RUN := +test=fill +seed=5
lanes_fault_files = $(patsubst rtl/%,$(LANES_DIR)/faults/$1/rtl/%,$2)

# fault, top, files after the bench's
lanes_fault = echo "$1|$(LANES_FAULT_RUN)|fault|2|$(call lanes_sim,$2,$(LANES_DEFINE) \
	$(call lanes_fault_files,$1,$(LANES_BENCH)) $3) $(LANES_FAULT_RUN) +period_ns=$(LANES_PERIOD_TWO)"

$(LANES_DIR)/faults/%/patched: tests/lanes/faults/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --quiet --no-backup-if-mismatch -d $(@D) < $<
	touch $@

bench-lanes-faults: bench-lanes-tb $(LANES_DIR)/runs.txt $(SIM_CELLS) $(foreach fault,$(LANES_FAULTS),$(LANES_DIR)/faults/$(fault)/patched)
	{ $(call lanes_fault,dispatch_ignores_room,$(BENCH_TOP)); \
	  $(call lanes_fault,dispatch_waits_for_turn,$(BENCH_TOP)); \
	  $(call lanes_fault,lane1_gate_open,csx_gate_check,$(LANES_GATE)); \
	  $(foreach fault,dispatch_ignores_room dispatch_waits_for_turn,$(call lanes_set,locked-bench-$(fault),finding,2,\
		$(BENCH_TOP),$(LANES_DEFINE) $(call lanes_fault_files,$(fault),$(BENCH_FILES)),$(LANES_PERIOD_TWO));) \
	  $(call lanes_set,locked-gate-lane1_gate_open,finding,2,csx_gate_check,$(LANES_DEFINE) \
		$(call lanes_fault_files,lane1_gate_open,$(BENCH_FILES)) tb/csx_gate_check.sv,$(LANES_PERIOD_TWO)); \
	} > $(LANES_DIR)/faults.jobs
	python3 tests/lanes/lanes_runs.py --parallel $(LANES_PARALLEL) --out $(LANES_DIR)/faults $(LANES_DIR)/faults.jobs \
		| tee $(LANES_DIR)/faults.txt
