.PHONY: mem-gate-check mem-gate-faults

# Every run of the derivative's bench under a top that checks the memory clock
# gates through the hierarchy, with the defines that the derivative's checks
# take (LANES_DEFINE). The workload run must also close every gate on at least
# MEM_GATE_FLOOR percent of its input clock's cycles.
MEM_GATE_DIR := build/gates
MEM_GATE_PERIOD := 0.909
MEM_GATE_TABLE := tests/gates/csx_mem_gate_check.sv
MEM_GATE_TB := tests/gates/mem_gate_probe.sv $(MEM_GATE_TABLE)
MEM_GATE_CLOSING_RUN := +test=workload +seed=1
MEM_GATE_PARALLEL ?= 2

# Half the least share on the first workload run of the target: the reorder
# buffer gates closed on 26.5% of their cycles and the store RAM gates on 40.9%.
MEM_GATE_FLOOR := 13

DESIGN_2L_FIELD = python3 -c 'import json, sys; d = json.load(open("design_2l.json")); print(eval(sys.argv[1]))'
MEM_GATE_FILES = $(shell $(DESIGN_2L_FIELD) '" ".join(d["files"] + d["bench"]["files"])')

mem_gate_sim = $(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top csx_mem_gate_check $(addprefix -v ,$(SIM_CELLS)) \
	$(LANES_DEFINE) $1 $(MEM_GATE_TB)

$(MEM_GATE_DIR)/runs.txt: FORCE
	mkdir -p $(@D)
	$(DESIGN_2L_FIELD) '"\n".join(d["bench"]["plusargs"])' > $@
	grep -qxF -- '$(MEM_GATE_CLOSING_RUN)' $@

mem-gate-check: $(MEM_GATE_DIR)/runs.txt $(SIM_CELLS)
	@while read -r run; do \
		kind=$$([ "$$run" = '$(MEM_GATE_CLOSING_RUN)' ] && echo closing || echo edges); \
		echo "bench|$$run|$$kind||$(call mem_gate_sim,$(MEM_GATE_FILES)) $$run +period_ns=$(MEM_GATE_PERIOD)"; \
	done < $< > $(MEM_GATE_DIR)/check.jobs
	python3 tests/gates/mem_gate_runs.py --parallel $(MEM_GATE_PARALLEL) --table $(MEM_GATE_TABLE) \
		--floor $(MEM_GATE_FLOOR) --out $(MEM_GATE_DIR)/check $(MEM_GATE_DIR)/check.jobs | tee $(MEM_GATE_DIR)/check.txt

# Each fault applies to its own copy of the RTL and runs the workload. A gate
# held closed must fail the edge check, and a gate held open both the edge
# check and the closing floor.
MEM_GATE_FAULTS := bank0_write_closed:edges lane1_ram_closed:edges bank1_read_open:edges,closing \
	lane0_ram_open:edges,closing ram_ungated:edges,closing
mem_gate_fault_name = $(firstword $(subst :, ,$1))

$(MEM_GATE_DIR)/faults/%/patched: tests/gates/faults/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --quiet --no-backup-if-mismatch -d $(@D) < $<
	touch $@

mem-gate-faults: $(SIM_CELLS) $(foreach fault,$(MEM_GATE_FAULTS),$(MEM_GATE_DIR)/faults/$(call mem_gate_fault_name,$(fault))/patched)
	@{ $(foreach fault,$(MEM_GATE_FAULTS),echo "$(call mem_gate_fault_name,$(fault))|$(MEM_GATE_CLOSING_RUN)|fault|$(lastword \
		$(subst :, ,$(fault)))|$(call mem_gate_sim,$(patsubst rtl/%,$(MEM_GATE_DIR)/faults/$(call \
		mem_gate_fault_name,$(fault))/rtl/%,$(MEM_GATE_FILES))) $(MEM_GATE_CLOSING_RUN) +period_ns=$(MEM_GATE_PERIOD)";) \
	} > $(MEM_GATE_DIR)/faults.jobs
	python3 tests/gates/mem_gate_runs.py --parallel $(MEM_GATE_PARALLEL) --table $(MEM_GATE_TABLE) \
		--floor $(MEM_GATE_FLOOR) --out $(MEM_GATE_DIR)/faults $(MEM_GATE_DIR)/faults.jobs | tee $(MEM_GATE_DIR)/faults.txt
