.PHONY: gate-check gate-check-2l gate-proof gate-proof-2l copy-reset-proof box-only-read-proof mem-gate-proof

GATE_DIR := build/gate
FORMAL_DIR := build/formal

# Every run of the bench again, under the locked top that also checks the
# clock gates of every lane and emitter through the hierarchy, which the
# sign-off bench may not reach: at one lane at the design's period, and at two
# lanes (gate-check-2l) at the derivative's. Each run prints a GATES line for
# every lane.
GATE_LANES ?= 1
GATE_DEFINES = $(if $(filter-out 1,$(GATE_LANES)),+define+CSX_LANES=$(GATE_LANES)) $(SIM_DEFINES)
GATE_PERIOD ?= $$($(DESIGN_FIELD) 'd["clocks"][0]["period_ns"]')

gate-check: build/sim/cells/SEQ.v build/sim/cells/INVBUF.v
	mkdir -p $(GATE_DIR)
	$(DESIGN_FIELD) '"\n".join(d["bench"]["plusargs"])' > $(GATE_DIR)/runs.txt
	period=$(GATE_PERIOD); \
	failed=0; \
	while read -r run; do \
		log=$(GATE_DIR)/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
		if $(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top csx_gate_check $(addprefix -v ,$^) \
				$(GATE_DEFINES) $(BENCH_FILES) tb/csx_gate_check.sv $$run +period_ns=$$period > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
			&& [ "$$(grep -c '^GATES' $$log)" = $(GATE_LANES) ]; then \
			echo "pass $$run at $$period ns: $$(grep '^GATES' $$log | paste -sd ';')"; \
		else \
			echo "FAIL $$run at $$period ns ($$log)"; failed=1; \
		fi; \
	done < $(GATE_DIR)/runs.txt; \
	[ $$failed = 0 ]

gate-check-2l:
	$(MAKE) gate-check GATE_LANES=2 GATE_DIR=build/gate-2l GATE_PERIOD=0.909 RTL_DEFINES='$(DERIVATIVE_DEFINES)'

# No store write is pending in a lane without other work, by k-induction from
# reset. The emitter with its gate equals the emitter with the gate always
# open, and every stage load opens the gate. Without the spare record's term
# the proof still holds, because that term is redundant. Without the stage 2 or
# the in_ready term it must end in a counterexample.
EMIT_GATE_DIR := $(FORMAL_DIR)/emit_gate

gate-proof:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/lane_pending tests/formal/lane_pending.sby > $(FORMAL_DIR)/lane_pending.log 2>&1 \
		|| { tail -20 $(FORMAL_DIR)/lane_pending.log; exit 1; }
	grep -E 'summary: (successful proof|engine_0)' $(FORMAL_DIR)/lane_pending.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/lane_pending.log
	rm -rf $(EMIT_GATE_DIR)
	mkdir -p $(EMIT_GATE_DIR)/mutants
	python3 tests/formal/mutate.py tests/formal/emit_gate_mutants.toml $(EMIT_GATE_DIR)/mutants csx_emit_tested
	python3 tests/formal/mutate.py tests/formal/emit_open.toml $(EMIT_GATE_DIR)/mutants csx_emit_open
	sed '1s/^module csx_emit (/module csx_emit_tested (/' rtl/csx_emit.sv > $(EMIT_GATE_DIR)/mutants/gated.sv
	grep -q '^module csx_emit_tested (' $(EMIT_GATE_DIR)/mutants/gated.sv
	sby -f -j 3 --prefix $(EMIT_GATE_DIR)/task tests/formal/emit_gate.sby > $(EMIT_GATE_DIR)/sby.log 2>&1 \
		|| { grep -E 'summary|DONE|ERROR' $(EMIT_GATE_DIR)/sby.log; exit 1; }
	grep -E 'summary: (successful proof|engine_0 \(|  failed assertion .* step)|DONE' $(EMIT_GATE_DIR)/sby.log | awk '!seen[$$0]++'
	grep -q 'task_gated\] DONE (PASS, rc=0)' $(EMIT_GATE_DIR)/sby.log
	grep -q 'task_no_spare\] DONE (PASS, rc=0)' $(EMIT_GATE_DIR)/sby.log
	grep -q 'task_no_stage2\] summary: engine_0 (smtbmc yices) returned FAIL for basecase' $(EMIT_GATE_DIR)/sby.log
	grep -q 'task_no_stage2\] DONE (FAIL, rc=0)' $(EMIT_GATE_DIR)/sby.log
	grep -q 'task_no_ready\] summary: engine_0 (smtbmc yices) returned FAIL for basecase' $(EMIT_GATE_DIR)/sby.log
	grep -q 'task_no_ready\] DONE (FAIL, rc=0)' $(EMIT_GATE_DIR)/sby.log

# The lane proof above assumes that a lane gets a curve only after a cycle in
# which it reported room. With two and three lanes, the allocator, the dispatch
# and the lanes together keep every lane's invariant, and the allocator and
# dispatch alone keep that promise for free room flags. A dispatch that gives
# the curve to the lane at the turn whether it has room or not, and lanes whose
# store write stays pending, must each end in a counterexample.
LANES_PENDING_DIR := $(FORMAL_DIR)/lanes_pending

gate-proof-2l:
	rm -rf $(LANES_PENDING_DIR)
	mkdir -p $(LANES_PENDING_DIR)
	for name in $(DERIVATIVE_DEFINES); do echo "-D $$name"; done > $(LANES_PENDING_DIR)/defines.f
	python3 tests/formal/mutate.py tests/formal/lanes_pending_mutants.toml $(LANES_PENDING_DIR)/mutants csx_dispatch
	python3 tests/formal/mutate.py tests/formal/lanes_pending_lane_mutants.toml $(LANES_PENDING_DIR)/mutants csx_lane
	sby -f -j 3 --prefix $(LANES_PENDING_DIR)/task tests/formal/lanes_pending.sby > $(LANES_PENDING_DIR)/sby.log 2>&1 \
		|| { grep -E 'summary|DONE|ERROR' $(LANES_PENDING_DIR)/sby.log; exit 1; }
	grep -E 'summary: (successful proof|engine_0 \(|  failed assertion .* step)|DONE' $(LANES_PENDING_DIR)/sby.log | awk '!seen[$$0]++'
	grep -q 'task_two\] DONE (PASS, rc=0)' $(LANES_PENDING_DIR)/sby.log
	grep -q 'task_three\] DONE (PASS, rc=0)' $(LANES_PENDING_DIR)/sby.log
	grep -q 'task_dispatch_two\] DONE (PASS, rc=0)' $(LANES_PENDING_DIR)/sby.log
	grep -q 'task_room_ignored\] summary: engine_0 (smtbmc yices) returned FAIL for basecase' $(LANES_PENDING_DIR)/sby.log
	grep -q 'task_room_ignored\] DONE (FAIL, rc=0)' $(LANES_PENDING_DIR)/sby.log
	grep -q 'task_pending_stuck\] summary: engine_0 (smtbmc yices) returned FAIL for basecase' $(LANES_PENDING_DIR)/sby.log
	grep -q 'task_pending_stuck\] DONE (FAIL, rc=0)' $(LANES_PENDING_DIR)/sby.log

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

# Each gated memory wrapper, with the derivative's defines, equals the wrapper
# without them in every word and every read, by k-induction from any equal
# state, with the test enable low and free. The macros are the RTL models and
# the clock gate is the latch model of gate_models.sv. A gate on the wrong
# enable and a comparison of the register file's colliding reads must each end
# in a counterexample. Those three run as bounded searches: as proofs, their
# failed base cases kept the job slots of the killed induction runs and the
# next task never started.
MEM_GATE_PROOF_DIR := $(FORMAL_DIR)/mem_gate
mem_gate_copy = { for name in $(DERIVATIVE_DEFINES); do echo "\`$1 $$name"; done; \
	sed '1s/^module $2 (/module $2_$3 (/' $4; } > $(MEM_GATE_PROOF_DIR)/$5.sv; \
	grep -q '^module $2_$3 (' $(MEM_GATE_PROOF_DIR)/$5.sv

mem-gate-proof:
	rm -rf $(MEM_GATE_PROOF_DIR)
	mkdir -p $(MEM_GATE_PROOF_DIR)
	sed -n '/^module ICGx1_ASAP7_75t_L (/,/^endmodule/p' tests/formal/gate_models.sv > $(MEM_GATE_PROOF_DIR)/icg.sv
	grep -q '^module ICGx1_ASAP7_75t_L (' $(MEM_GATE_PROOF_DIR)/icg.sv
	python3 tests/formal/mutate.py tests/formal/mem_gate_store_mutants.toml $(MEM_GATE_PROOF_DIR)/mutants csx_seg_sram
	python3 tests/formal/mutate.py tests/formal/mem_gate_bank_mutants.toml $(MEM_GATE_PROOF_DIR)/mutants csx_rob_rf
	$(call mem_gate_copy,define,csx_seg_sram,gated,rtl/csx_seg_sram.sv,store_gated)
	$(call mem_gate_copy,undef,csx_seg_sram,plain,rtl/csx_seg_sram.sv,store_plain)
	$(call mem_gate_copy,define,csx_seg_sram,gated,$(MEM_GATE_PROOF_DIR)/mutants/store_on_we.sv,store_on_we)
	$(call mem_gate_copy,define,csx_rob_rf,gated,rtl/csx_rob_rf.sv,bank_gated)
	$(call mem_gate_copy,undef,csx_rob_rf,plain,rtl/csx_rob_rf.sv,bank_plain)
	$(call mem_gate_copy,define,csx_rob_rf,gated,$(MEM_GATE_PROOF_DIR)/mutants/bank_write_on_ren.sv,bank_write_on_ren)
	sby -f -j 2 --prefix $(MEM_GATE_PROOF_DIR)/task tests/formal/mem_gate.sby > $(MEM_GATE_PROOF_DIR)/sby.log 2>&1 \
		|| { grep -E 'summary|DONE|ERROR' $(MEM_GATE_PROOF_DIR)/sby.log; exit 1; }
	grep -E 'summary: (engine_0 \(|  failed assertion .* step)|DONE' $(MEM_GATE_PROOF_DIR)/sby.log | awk '!seen[$$0]++'
	for task in store_low store_scan bank_low bank_scan; do \
		grep -q "task_$$task\] summary: engine_0 (smtbmc yices) returned pass for induction" $(MEM_GATE_PROOF_DIR)/sby.log \
		&& grep -q "task_$$task\] DONE (PASS, rc=0)" $(MEM_GATE_PROOF_DIR)/sby.log || exit 1; \
	done
	for task in bank_collisions store_on_we bank_write_on_ren; do \
		grep -q "task_$$task\] summary: engine_0 (smtbmc yices) returned FAIL$$" $(MEM_GATE_PROOF_DIR)/sby.log \
		&& grep -q "task_$$task\] DONE (FAIL, rc=0)" $(MEM_GATE_PROOF_DIR)/sby.log || exit 1; \
	done
