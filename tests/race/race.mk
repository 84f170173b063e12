.PHONY: bench-race

# The locked bench's box-only reset parts (4 and 5 of box_only_suite) over
# many seeds at both periods, each with a probe bound in that times the
# register read after the configuration release against curve_ready's rise.
# The bench takes its register read and its note of the curve on offer side
# by side; the table fails on any run that fails on the message of the race
# that an earlier bench had between them. Each run gets one thread; run it
# with make -j.
RACE_DIR := build/race
RACE_SEEDS ?= $(shell seq 1 60)
RACE_PARTS := 4 5
RACE_PERIODS := 0.833 0.909
RACE_NAMES := $(foreach period,$(RACE_PERIODS),$(foreach part,$(RACE_PARTS),$(foreach seed,$(RACE_SEEDS),\
	p$(part)_s$(seed)_$(period).log)))
race_args = $(shell echo $1 | sed -E 's/^p([0-9]+)_s([0-9]+)_([0-9.]+)$$/+test=box_only_suite +part=\1 +seed=\2 +period_ns=\3/')

bench-race: $(addprefix $(RACE_DIR)/locked/,$(RACE_NAMES))
	python3 tests/race/race_table.py $(RACE_DIR)/locked | tee $(RACE_DIR)/locked.txt

$(RACE_DIR)/locked/%.log: override THREADS := 1
$(RACE_DIR)/locked/%.log: tests/race/race_probe.sv $(SIM_CELLS) $(BENCH_FILES)
	mkdir -p $(@D)
	$(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_CELLS)) \
		$(BENCH_FILES) tests/race/race_probe.sv $(call race_args,$*) > $@.tmp 2>&1 || true
	mv $@.tmp $@
