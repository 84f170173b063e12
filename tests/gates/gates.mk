.PHONY: gate-table-check gate-table-faults

# Every run of the derivative's bench under a top that checks the memory and
# register clock gates through the hierarchy, with the defines that the
# derivative's checks take (LANES_DEFINE). The workload run must also close
# every gate on at least its kind's floor in percent of its input clock's
# cycles, and every gate must open in at least one run.
GATE_TABLE_DIR := build/gates
GATE_TABLE_PERIOD := 0.909
GATE_TABLE := tests/gates/csx_clock_gate_check.sv
GATE_TABLE_TB := tests/gates/clock_gate_probe.sv $(GATE_TABLE)
GATE_TABLE_CLOSING_RUN := +test=workload +seed=1
GATE_TABLE_PARALLEL ?= 2

# Half the least share of each kind on the first workload run of the target,
# rounded down: the memory gates closed on 26.5% of their cycles (register
# files) and 40.9% (store RAMs), the register gates on 26.5% (reorder buffer)
# to 100% (frame queue).
MEM_GATE_FLOOR := 13
REG_GATE_FLOOR := 13
GATE_FLOORS := --floor memory=$(MEM_GATE_FLOOR) --floor register=$(REG_GATE_FLOOR)

DESIGN_2L_FIELD = python3 -c 'import json, sys; d = json.load(open("design_2l.json")); print(eval(sys.argv[1]))'
GATE_TABLE_FILES = $(shell $(DESIGN_2L_FIELD) '" ".join(d["files"] + d["bench"]["files"])')

gate_table_sim = $(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top csx_clock_gate_check $(addprefix -v ,$(SIM_CELLS)) \
	$(LANES_DEFINE) $1 $(GATE_TABLE_TB)

$(GATE_TABLE_DIR)/runs.txt: FORCE
	mkdir -p $(@D)
	$(DESIGN_2L_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@
	grep -qxF -- '$(GATE_TABLE_CLOSING_RUN)' $@

gate-table-check: $(GATE_TABLE_DIR)/runs.txt $(SIM_CELLS)
	@while read -r run; do \
		kind=$$([ "$$run" = '$(GATE_TABLE_CLOSING_RUN)' ] && echo closing || echo edges); \
		echo "bench|$$run|$$kind||$(call gate_table_sim,$(GATE_TABLE_FILES)) $$run +period_ns=$(GATE_TABLE_PERIOD)"; \
	done < $< > $(GATE_TABLE_DIR)/check.jobs
	python3 tests/gates/gate_table_runs.py --parallel $(GATE_TABLE_PARALLEL) --table $(GATE_TABLE) \
		$(GATE_FLOORS) --out $(GATE_TABLE_DIR)/check $(GATE_TABLE_DIR)/check.jobs | tee $(GATE_TABLE_DIR)/check.txt

# Each fault applies to its own copy of the RTL and runs the workload. A gate
# held closed must fail the edge check, and a gate held open both the edge
# check and the closing floor. The workload never opens the frame queue gates,
# so a queue fault runs on the first random run instead. The workload alone,
# on the RTL as it stands, must fail the opening check.
GATE_TABLE_FAULTS := bank0_write_closed:edges lane1_ram_closed:edges bank1_read_open:edges,closing \
	lane0_ram_open:edges,closing ram_ungated:edges,closing convert_stage2_closed:edges,bench \
	issue_stage1_open:edges,closing rob_write1_open:edges,closing
GATE_TABLE_QUEUE_RUN := +test=random +seed=2
GATE_TABLE_QUEUE_FAULTS := queue1_closed:edges,bench
gate_table_fault_name = $(firstword $(subst :, ,$1))
gate_table_fault_job = echo "$(call gate_table_fault_name,$1)|$2|fault|$(lastword $(subst :, ,$1))|$(call gate_table_sim,$(patsubst \
	rtl/%,$(GATE_TABLE_DIR)/faults/$(call gate_table_fault_name,$1)/rtl/%,$(GATE_TABLE_FILES))) $2 +period_ns=$(GATE_TABLE_PERIOD)";

$(GATE_TABLE_DIR)/faults/%/patched: tests/gates/faults/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --quiet --no-backup-if-mismatch -d $(@D) < $<
	touch $@

gate-table-faults: $(GATE_TABLE_DIR)/runs.txt $(SIM_CELLS) \
		$(foreach fault,$(GATE_TABLE_FAULTS) $(GATE_TABLE_QUEUE_FAULTS),$(GATE_TABLE_DIR)/faults/$(call gate_table_fault_name,$(fault))/patched)
	grep -qxF -- '$(GATE_TABLE_QUEUE_RUN)' $<
	@{ $(foreach fault,$(GATE_TABLE_FAULTS),$(call gate_table_fault_job,$(fault),$(GATE_TABLE_CLOSING_RUN))) \
		$(foreach fault,$(GATE_TABLE_QUEUE_FAULTS),$(call gate_table_fault_job,$(fault),$(GATE_TABLE_QUEUE_RUN))) \
		echo "workload_alone|$(GATE_TABLE_CLOSING_RUN)|fault|opening|$(call gate_table_sim,$(GATE_TABLE_FILES)) $(GATE_TABLE_CLOSING_RUN) +period_ns=$(GATE_TABLE_PERIOD)"; \
	} > $(GATE_TABLE_DIR)/faults.jobs
	python3 tests/gates/gate_table_runs.py --parallel $(GATE_TABLE_PARALLEL) --table $(GATE_TABLE) \
		$(GATE_FLOORS) --out $(GATE_TABLE_DIR)/faults $(GATE_TABLE_DIR)/faults.jobs | tee $(GATE_TABLE_DIR)/faults.txt
