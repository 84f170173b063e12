.PHONY: box-only-mutants

MUTANTS_DIR := build/mutants
MUTANTS_LIST ?= tests/mutants/box_only.toml

# The bench at 0.909 ns on every mutant of ECO 1's lines. At 0.833 ns the
# unmutated sources fail one run of the box-only suite, a race of the bench's
# own bookkeeping (tb/pending), and no mutant would be judged. Each simulation
# gets one thread, and run.py holds its eight workers to eight CPUs.
box-only-mutants: override THREADS := 1
box-only-mutants: build/sim/cells/SEQ.v build/sim/cells/INVBUF.v
	python3 tests/mutants/run.py --jobs 8 --timeout 600 $(MUTANTS_LIST) design.json $(MUTANTS_DIR) \
		-- $(SIM_RUN) $(addprefix -v ,$^)
