.PHONY: bench-lanes bench-lanes-faults

# The locked bench at one and two lanes. Its gate check covers every lane and
# emitter, and its fill test holds one lane's queue at its room limit when ID
# reports two lanes (design review LR1 and LR2). Run lanes-1 records what the
# former bench missed; the lock took the change as proposed in commit 7189785.
LANES_DIR := build/lanes
LANES_PARALLEL ?= 3

# the two-lane build, as the defines of design_2l.json give it, at its clock
LANES_DEFINE = +define+CSX_LANES=2 $(addprefix +define+,$(DERIVATIVE_DEFINES))
LANES_PERIOD_TWO := 0.909

$(LANES_DIR)/runs.txt: FORCE
	mkdir -p $(@D)
	$(DESIGN_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@

# one job line for each run of the design's bench: set, kind, lanes, top, files, period
lanes_sim = $(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $1 $(addprefix -v ,$(SIM_CELLS)) $2
lanes_set = while read -r run; do \
		echo "$1|$$run|$2|$3|$(call lanes_sim,$4,$5) $$run +period_ns=$6"; \
	done < $(LANES_DIR)/runs.txt

bench-lanes: $(LANES_DIR)/runs.txt $(SIM_CELLS)
	{ $(call lanes_set,bench-one-lane-0.833,bench,1,$(BENCH_TOP),$(BENCH_FILES),0.833); \
	  $(call lanes_set,bench-one-lane-0.909,bench,1,$(BENCH_TOP),$(BENCH_FILES),0.909); \
	  $(call lanes_set,bench-two-lanes-$(LANES_PERIOD_TWO),bench,2,$(BENCH_TOP),$(LANES_DEFINE) $(BENCH_FILES),$(LANES_PERIOD_TWO)); \
	  $(call lanes_set,gate-one-lane-0.909,gate,1,csx_gate_check,$(BENCH_FILES) tb/csx_gate_check.sv,0.909); \
	  $(call lanes_set,gate-two-lanes-$(LANES_PERIOD_TWO),gate,2,csx_gate_check,$(LANES_DEFINE) $(BENCH_FILES) tb/csx_gate_check.sv,$(LANES_PERIOD_TWO)); \
	} > $(LANES_DIR)/bench.jobs
	python3 tests/lanes/lanes_runs.py --parallel $(LANES_PARALLEL) --out $(LANES_DIR)/bench $(LANES_DIR)/bench.jobs \
		| tee $(LANES_DIR)/bench.txt

# Each fault applies to its own copy of the RTL and must fail the locked bench
# at two lanes: the dispatch faults in the fill test, the gate faults in the
# gate check. The last two are survivors of csx-2l's sign-off mutants (run
# mutants-2l-2), each confined to one lane.
LANES_GATE_FAULTS := lane1_gate_open lane0_busy_hold_stuck lane1_gate_in_valid_stuck
LANES_FAULTS := dispatch_ignores_room dispatch_waits_for_turn $(LANES_GATE_FAULTS)
LANES_FAULT_RUN := +test=fill +seed=5
lanes_fault_files = $(patsubst rtl/%,$(LANES_DIR)/faults/$1/rtl/%,$2)

# fault, top, files after the bench's
lanes_fault = echo "$1|$(LANES_FAULT_RUN)|fault|2|$(call lanes_sim,$2,$(LANES_DEFINE) \
	$(call lanes_fault_files,$1,$(BENCH_FILES)) $3) $(LANES_FAULT_RUN) +period_ns=$(LANES_PERIOD_TWO)"

$(LANES_DIR)/faults/%/patched: tests/lanes/faults/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --quiet --no-backup-if-mismatch -d $(@D) < $<
	touch $@

bench-lanes-faults: $(LANES_DIR)/runs.txt $(SIM_CELLS) $(foreach fault,$(LANES_FAULTS),$(LANES_DIR)/faults/$(fault)/patched)
	{ $(call lanes_fault,dispatch_ignores_room,$(BENCH_TOP)); \
	  $(call lanes_fault,dispatch_waits_for_turn,$(BENCH_TOP)); \
	  $(foreach fault,$(LANES_GATE_FAULTS),$(call lanes_fault,$(fault),csx_gate_check,tb/csx_gate_check.sv);) \
	} > $(LANES_DIR)/faults.jobs
	python3 tests/lanes/lanes_runs.py --parallel $(LANES_PARALLEL) --out $(LANES_DIR)/faults $(LANES_DIR)/faults.jobs \
		| tee $(LANES_DIR)/faults.txt
