.PHONY: reg-gate-proof

# Each unit with its register clock gates equals the same unit built without
# CSX_FINE_GATING, by k-induction from reset, while the data is valid. Without
# the converter's valid term and with the dispatch gate on the chosen lane
# alone the proofs still hold, because those terms only save power. Every
# other mutant drops a term that a load needs and must end in a counterexample
# of a bounded search.
REG_GATES_DIR := $(FORMAL_DIR)/reg_gates
REG_GATE_UNITS := fp_to_fixed convert issue slot_alloc frame_buf dispatch rob
REG_GATE_PASS := convert issue slot_alloc frame_buf dispatch rob convert_no_valid dispatch_no_valid
REG_GATE_FAIL := convert_no_advance issue_no_advance slot_alloc_no_ready slot_alloc_no_spare frame_buf_no_push \
	dispatch_turn rob_head_no_load rob_write_one_lane

reg-gate-proof:
	rm -rf $(REG_GATES_DIR)
	mkdir -p $(REG_GATES_DIR)/ungated $(REG_GATES_DIR)/mutants
	for unit in $(REG_GATE_UNITS); do \
		sed -E -e 's/\bcsx_(fp_to_fixed|convert|issue|slot_alloc|frame_buf|dispatch|rob|rob_rf)\b/csx_\1_ungated/g' \
			-e 's/\bCSX_FINE_GATING\b/CSX_FINE_GATING_OFF/g' rtl/csx_$$unit.sv > $(REG_GATES_DIR)/ungated/csx_$$unit.sv; \
		grep -q "^module csx_$${unit}_ungated\b" $(REG_GATES_DIR)/ungated/csx_$$unit.sv; \
	done
	for unit in convert issue slot_alloc frame_buf dispatch rob; do \
		python3 tests/formal/mutate.py tests/formal/reg_gates_$$unit.toml $(REG_GATES_DIR)/mutants csx_$$unit; \
	done
	sby -f -j 3 --prefix $(REG_GATES_DIR)/task tests/formal/reg_gates.sby > $(REG_GATES_DIR)/sby.log 2>&1 \
		|| { grep -E 'summary|DONE|ERROR' $(REG_GATES_DIR)/sby.log; exit 1; }
	grep -E 'summary: (successful proof|engine_0 \(|  failed assertion .* step)|DONE' $(REG_GATES_DIR)/sby.log | awk '!seen[$$0]++'
	for task in $(REG_GATE_PASS); do \
		grep -q "task_$$task\] DONE (PASS, rc=0)" $(REG_GATES_DIR)/sby.log || { echo "$$task: no proof"; exit 1; }; \
	done
	for task in $(REG_GATE_FAIL); do \
		grep -qE "task_$$task\] summary: engine_0 \((abc bmc3|smtbmc yices)\) returned FAIL" $(REG_GATES_DIR)/sby.log \
			&& grep -q "task_$$task\] DONE (FAIL, rc=0)" $(REG_GATES_DIR)/sby.log || { echo "$$task: no counterexample"; exit 1; }; \
	done
