.PHONY: gate-check gate-proof copy-reset-proof box-only-read-proof

GATE_DIR := build/gate
FORMAL_DIR := build/formal

# Every run of the bench again, under a top that also checks the clock gates of
# lane 0 and its emitter through the hierarchy, which the sign-off bench may not
# reach.
gate-check: build/sim/cells/SEQ.v build/sim/cells/INVBUF.v
	mkdir -p $(GATE_DIR)
	$(DESIGN_FIELD) '"\n".join(d["bench"]["plusargs"])' > $(GATE_DIR)/runs.txt
	period=$$($(DESIGN_FIELD) 'd["clocks"][0]["period_ns"]'); \
	failed=0; \
	while read -r run; do \
		log=$(GATE_DIR)/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
		if $(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top csx_gate_check $(addprefix -v ,$^) \
				$(BENCH_FILES) tb/csx_gate_check.sv $$run +period_ns=$$period > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^GATES' $$log; then \
			echo "pass $$run: $$(grep '^GATES' $$log)"; \
		else \
			echo "FAIL $$run ($$log)"; failed=1; \
		fi; \
	done < $(GATE_DIR)/runs.txt; \
	[ $$failed = 0 ]

# no store write pending in a lane without other work, by k-induction from reset
gate-proof:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/lane_pending tests/formal/lane_pending.sby > $(FORMAL_DIR)/lane_pending.log 2>&1 \
		|| { tail -20 $(FORMAL_DIR)/lane_pending.log; exit 1; }
	grep -E 'summary: (successful proof|engine_0)' $(FORMAL_DIR)/lane_pending.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/lane_pending.log

# Two mutants of the core copy's reset in csx_regs are equivalent at the ports
# that the core reads (box_only only while ctrl_valid is high), by PDR. The task
# on the inverted copy must end in a counterexample, which shows that the proof
# can fail.
COPY_RESET_DIR := $(FORMAL_DIR)/copy_reset
COPY_RESET_MUTANTS ?= tests/formal/copy_reset_mutants.toml

copy-reset-proof:
	rm -rf $(COPY_RESET_DIR)
	mkdir -p $(COPY_RESET_DIR)
	python3 tests/formal/mutate.py $(COPY_RESET_MUTANTS) $(COPY_RESET_DIR)/mutants csx_regs_mutant
	sby -f -j 3 --prefix $(COPY_RESET_DIR)/task tests/formal/copy_reset.sby > $(COPY_RESET_DIR)/sby.log 2>&1 \
		|| { grep -E 'summary|DONE|ERROR' $(COPY_RESET_DIR)/sby.log; exit 1; }
	grep -E 'summary: (engine_0 \(|  failed assertion)|DONE' $(COPY_RESET_DIR)/sby.log | awk '!seen[$$0]++'
	grep -q 'task_reset_1\] DONE (PASS, rc=0)' $(COPY_RESET_DIR)/sby.log
	grep -q 'task_reset_lost\] DONE (PASS, rc=0)' $(COPY_RESET_DIR)/sby.log
	grep -q 'task_inverted\] summary: engine_0 (abc pdr) returned FAIL' $(COPY_RESET_DIR)/sby.log
	grep -q 'task_inverted\] DONE (FAIL, rc=0)' $(COPY_RESET_DIR)/sby.log

# The front end takes box_only into a valid curve only while ctrl_valid is
# high, by PDR on the register file, input stage, converter and issue stage as
# csx wires them, with the stall free. With the input stage's gate tied open
# the proof must fail, and a cover task must reach a valid issued curve.
BOX_ONLY_READ_DIR := $(FORMAL_DIR)/box_only_read

box-only-read-proof:
	rm -rf $(BOX_ONLY_READ_DIR)
	mkdir -p $(BOX_ONLY_READ_DIR)
	sby -f -j 3 --prefix $(BOX_ONLY_READ_DIR)/task tests/formal/box_only_read.sby > $(BOX_ONLY_READ_DIR)/sby.log 2>&1 \
		|| { grep -E 'summary|DONE|ERROR' $(BOX_ONLY_READ_DIR)/sby.log; exit 1; }
	grep -E 'summary: (engine_0 \(|  failed assertion|  reached cover)|DONE' $(BOX_ONLY_READ_DIR)/sby.log | awk '!seen[$$0]++'
	grep -q 'task_gated\] summary: engine_0 (abc pdr) returned PASS' $(BOX_ONLY_READ_DIR)/sby.log
	grep -q 'task_gated\] DONE (PASS, rc=0)' $(BOX_ONLY_READ_DIR)/sby.log
	grep -q 'task_ungated\] summary: engine_0 (abc pdr) returned FAIL' $(BOX_ONLY_READ_DIR)/sby.log
	grep -q 'task_ungated\] DONE (FAIL, rc=0)' $(BOX_ONLY_READ_DIR)/sby.log
	grep -q 'task_reach\] summary:   reached cover statement' $(BOX_ONLY_READ_DIR)/sby.log
	grep -q 'task_reach\] DONE (PASS, rc=0)' $(BOX_ONLY_READ_DIR)/sby.log
