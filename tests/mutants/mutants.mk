.PHONY: box-only-mutants

MUTANTS_DIR := build/mutants
MUTANTS_LIST ?= tests/mutants/box_only.toml

# The bench at the period of design.json (0.909 ns) on every mutant of ECO
# 1's lines; the sign-off's own mutant draw runs at both periods. Each
# simulation gets one thread, and run.py holds its eight workers to eight
# CPUs.
box-only-mutants: override THREADS := 1
box-only-mutants: build/sim/cells/SEQ.v build/sim/cells/INVBUF.v
	python3 tests/mutants/run.py --jobs 8 --timeout 600 $(MUTANTS_LIST) design.json $(MUTANTS_DIR) \
		-- $(SIM_RUN) $(addprefix -v ,$^)
