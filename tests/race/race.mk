.PHONY: bench-race

# The locked bench's box-only reset parts (4 and 5 of box_only_suite) over
# many seeds at both periods, each with a probe bound in that times the
# register read after the configuration release against curve_ready's rise.
# It measures the race behind the pending rows of tb/pending; it judges
# nothing of the design. The same runs are made with a copy of the bench that
# read_beside_release.patch changes (the read and the note of the curve on
# offer side by side), a proposed change to the locked bench that no sign-off
# uses. Each run gets one thread; run it with make -j.
RACE_DIR := build/race
RACE_SEEDS ?= $(shell seq 1 60)
RACE_PARTS := 4 5
RACE_PERIODS := 0.833 0.909
RACE_NAMES := $(foreach period,$(RACE_PERIODS),$(foreach part,$(RACE_PARTS),$(foreach seed,$(RACE_SEEDS),\
	p$(part)_s$(seed)_$(period).log)))
RACE_PATCHED := $(RACE_DIR)/patched/csx_tb.sv
race_args = $(shell echo $1 | sed -E 's/^p([0-9]+)_s([0-9]+)_([0-9.]+)$$/+test=box_only_suite +part=\1 +seed=\2 +period_ns=\3/')

bench-race: $(addprefix $(RACE_DIR)/locked/,$(RACE_NAMES)) $(addprefix $(RACE_DIR)/patched/,$(RACE_NAMES))
	@echo "locked bench"
	python3 tests/race/race_table.py $(RACE_DIR)/locked | tee $(RACE_DIR)/locked.txt
	@echo "bench with tests/race/read_beside_release.patch"
	python3 tests/race/race_table.py --patched $(RACE_DIR)/patched | tee $(RACE_DIR)/patched.txt

$(RACE_PATCHED): tb/csx_tb.sv tests/race/read_beside_release.patch
	rm -rf $(@D)/tb && mkdir -p $(@D)/tb
	cp tb/csx_tb.sv $(@D)/tb/
	cd $(@D) && patch -p0 --quiet < $(CURDIR)/tests/race/read_beside_release.patch
	mv $(@D)/tb/csx_tb.sv $@

$(RACE_DIR)/locked/%.log: override THREADS := 1
$(RACE_DIR)/locked/%.log: tests/race/race_probe.sv $(SIM_CELLS) $(BENCH_FILES)
	mkdir -p $(@D)
	$(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_CELLS)) \
		$(BENCH_FILES) tests/race/race_probe.sv $(call race_args,$*) > $@.tmp 2>&1 || true
	mv $@.tmp $@

$(RACE_DIR)/patched/%.log: override THREADS := 1
$(RACE_DIR)/patched/%.log: tests/race/race_probe.sv $(SIM_CELLS) $(BENCH_FILES) $(RACE_PATCHED)
	mkdir -p $(@D)
	$(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_CELLS)) \
		$(subst tb/csx_tb.sv,$(RACE_PATCHED),$(BENCH_FILES)) tests/race/race_probe.sv \
		$(call race_args,$*) > $@.tmp 2>&1 || true
	mv $@.tmp $@

# Every run of the design's bench list with the patched copy, at the bench's
# period (0.833 ns unless BENCH_PERIOD is given); informative, like the above.
.PHONY: bench-patched
bench-patched: $(SIM_CELLS) $(RACE_PATCHED)
	mkdir -p $(RACE_DIR)/bench-patched
	rm -f $(RACE_DIR)/bench-patched/failed
	$(DESIGN_FIELD) '"\n".join(d["bench"]["plusargs"])' > $(RACE_DIR)/bench-patched/runs.txt
	while read -r run; do \
		log=$(RACE_DIR)/bench-patched/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_')$(BENCH_PERIOD).log; \
		$(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_CELLS)) \
			$(subst tb/csx_tb.sv,$(RACE_PATCHED),$(BENCH_FILES)) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$run"; \
		else \
			echo "FAIL $$run ($$log)"; touch $(RACE_DIR)/bench-patched/failed; \
		fi; \
	done < $(RACE_DIR)/bench-patched/runs.txt
	test ! -e $(RACE_DIR)/bench-patched/failed
