.PHONY: core-reset-check core-reset-faults

RESET_DIR := build/reset

# bench runs by lane count, one with the derivative's defines
RESET_RUNS := lanes1 lanes2 lanes2-derivative lanes3
RESET_LANES.lanes1 := 1
RESET_LANES.lanes2 := 2
RESET_LANES.lanes2-derivative := 2
RESET_LANES.lanes3 := 3
RESET_DEFINES.lanes2-derivative = CSX_LANES=2 $(DERIVATIVE_DEFINES)
RESET_VERDICT := ^core-reset: [0-9]+ passed, [0-9]+ failed$$

# run, RTL folder, log
reset_sim = $(SIM_RUN) --top core_reset_tb -G LANES=$(RESET_LANES.$1) $(addprefix +define+,$(RESET_DEFINES.$1)) \
	-v $(CHECKS_DIR)/cells/SEQ_L.v $2/macros/*.sv $(patsubst rtl/%,$2/%,$(RTL)) tests/reset/core_reset_tb.sv > $3 2>&1

# A run passes only if the simulator exits cleanly and its one verdict line is a pass.
core-reset-check: $(CHECKS_DIR)/cells/SEQ_L.v
	rm -rf $(RESET_DIR)/check
	mkdir -p $(RESET_DIR)/check
	status=0; pass='^core-reset: [1-9][0-9]* passed, 0 failed$$'; \
	$(foreach run,$(RESET_RUNS),\
	log=$(RESET_DIR)/check/$(run).log; \
	if $(call reset_sim,$(run),rtl,$$log) && [[ "$$(grep -E '$(RESET_VERDICT)' $$log)" =~ $$pass ]]; then \
		echo "pass $(run): $$(grep -E '$(RESET_VERDICT)' $$log)"; \
	else \
		echo "FAIL $(run) ($$log)"; grep -E '^ERROR|^FATAL|rror:' $$log | head -5 || true; status=1; \
	fi;) \
	exit $$status

# Each fault must fail the bench at every lane count on both transfer checks,
# the port's own and the one on the core's reset. A run that does not build
# or ends without a verdict fails the target.
RESET_FAULTS := curve_ready_late

$(RESET_DIR)/faults/%/patched: tests/reset/faults/%.patch $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --quiet --no-backup-if-mismatch -d $(@D) < $<
	touch $@

core-reset-faults: $(CHECKS_DIR)/cells/SEQ_L.v $(foreach fault,$(RESET_FAULTS),$(RESET_DIR)/faults/$(fault)/patched)
	status=0; failing='^core-reset: [0-9]+ passed, [1-9][0-9]* failed$$'; \
	$(foreach fault,$(RESET_FAULTS),$(foreach run,$(RESET_RUNS),\
	log=$(RESET_DIR)/faults/$(fault)/$(run).log; \
	if $(call reset_sim,$(run),$(RESET_DIR)/faults/$(fault)/rtl,$$log); then \
		echo "MISSED $(fault) at $(run): the bench passed ($$log)"; status=1; \
	elif [[ "$$(grep -E '$(RESET_VERDICT)' $$log)" =~ $$failing ]] \
		&& grep -q 'inside the core reset' $$log && grep -q 'while dut.rst_core was 1' $$log; then \
		echo "caught $(fault) at $(run): $$(grep -m1 -E '^ERROR' $$log)"; \
	else \
		echo "MISSED $(fault) at $(run): no failure of both transfer checks ($$log)"; status=1; \
	fi;)) \
	exit $$status
