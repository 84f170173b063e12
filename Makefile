SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth place equiv-place early early-synth sim model-check equiv bench verify check check-steps check-chains signoff 2l-signoff clean FORCE

LANES ?= 1
SYNTH_DIR ?= build/synth
# seed of the synthesis build, where a configuration names one
SYNTH_SEED ?=
# defines that synthesis and the equivalence reference give the RTL
RTL_DEFINES ?=
export RTL_DEFINES
DEFINES_STAMP = $(if $(RTL_DEFINES),RTL_DEFINES=$(RTL_DEFINES))
# The layout is signed off for both grades: csx at 1.1 GHz and csx-1g2, the
# 1.2 GHz speed grade that the flow targets.
SIGNOFF = signoff run signoff/csx.toml -j $(THREADS)
SIGNOFF_1G2 = signoff run signoff/csx_1g2.toml -j $(THREADS)
# extra flags for the whole sign-off of 'make signoff', such as --record or --release
SIGNOFF_FLAGS ?=

RTL := $(sort $(wildcard rtl/*.sv))

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/macro_clocks.mk
include tests/checks.mk
include flow/slack.mk
include tests/formal/formal.mk
include tests/formal/reg_gates.mk
include flow/reference.mk
include flow/reference_2l.mk
include tests/mutants/mutants.mk
include tests/race/race.mk
include tests/lanes/lanes.mk
include tests/gates/gates.mk
include tests/power/power.mk
include tests/reset/reset.mk

all: synth

# A stage's stamp holds the hashes of its inputs and settings, and its file is
# rewritten only when they change, so stages rerun on content and never on dates.
define stamp
mkdir -p $(@D)
{ echo '$(strip $2)'; sha256sum $1; } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_DIR)/csx.v

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$(RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,LANES=$(LANES) CORE_PERIOD=$(CORE_PERIOD) SYNTH_SEED=$(SYNTH_SEED) $(DEFINES_STAMP) $(TOOL_VERSIONS))

$(SYNTH_DIR)/csx.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_DIR) $(LANES) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# equivalence of the synthesized netlist with the RTL
equiv: $(SYNTH_DIR)/equiv.pass

$(SYNTH_DIR)/equiv.sha: FORCE
	@$(call stamp,$(SYNTH_DIR)/csx.v $(EQUIV_RUN),$(DEFINES_STAMP) $(TOOL_VERSIONS))

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/csx.v $(SYNTH_DIR)/equiv.sha
	rm -f $@
	$(EQUIV_RUN) $(SYNTH_DIR)/csx.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/equiv $(LANES) $(RTL) \
		> $(SYNTH_DIR)/equiv.log 2>&1 || { tail -20 $(SYNTH_DIR)/equiv.log; exit 1; }
	tail -3 $(SYNTH_DIR)/equiv.log > $@

# placement, through the layout stages
place: $(PLACED_DEF)

# equivalence of the placed netlist, with its scan chains, with the RTL
PLACED_NETLIST := $(SYNTH_DIR)/placed/csx.v

equiv-place: $(SYNTH_DIR)/placed/equiv.pass

$(PLACED_NETLIST): $(PNR_DIR)/10_detail_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(PNR) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(SYNTH_DIR)/placed/equiv.sha: FORCE
	@$(call stamp,$(PLACED_NETLIST) $(EQUIV_RUN),LANES=$(LANES) $(DEFINES_STAMP) $(TOOL_VERSIONS))

$(SYNTH_DIR)/placed/equiv.pass: $(PLACED_NETLIST) $(SYNTH_DIR)/placed/equiv.sha
	rm -f $@
	$(EQUIV_RUN) --scan $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/placed/equiv $(LANES) $(RTL) \
		> $(SYNTH_DIR)/placed/equiv.log 2>&1 || { tail -20 $(SYNTH_DIR)/placed/equiv.log; exit 1; }
	tail -3 $(SYNTH_DIR)/placed/equiv.log > $@

# constraints and taps before routing
SIGNOFF_EARLY ?= $(SIGNOFF_1G2)
EARLY_OUT ?= build/signoff-early

early: $(PLACED_DEF)
	$(SIGNOFF_EARLY) --early $(PLACED_DEF) --out $(EARLY_OUT)

early-synth: synth
	$(SIGNOFF_EARLY) --early $(SYNTH_DIR)/csx.v --out $(EARLY_OUT)-synth

# testbench runs in the simulator, one for each entry of the design's bench
DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_FILES = $(shell $(DESIGN_FIELD) '" ".join(d["files"] + d["bench"]["files"])')
BENCH_TOP = $(shell $(DESIGN_FIELD) 'd["bench"]["top"]')
BENCH_TIMESCALE = $(shell $(DESIGN_FIELD) 'd["bench"]["timescale"]')
STDCELL_MODELS := $(ASAP7)/verilog/stdcell
SIM_CELLS := build/sim/cells/SEQ.v build/sim/cells/INVBUF.v

# The kit models its clock gate in the RVT flavour only. A renamed copy gives
# the simulator the LVT cell that the RTL instantiates.
build/sim/cells/%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_$*_RVT_TT_*.v) > $@

# the bench's core period in ns: the speed grade's unless given
BENCH_PERIOD ?= 0.833

sim: $(SIM_CELLS)
	rm -f build/sim/failed
	$(DESIGN_FIELD) '"\n".join(d["bench"]["plusargs"])' > build/sim/runs.txt
	while read -r run; do \
		log=build/sim/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
		$(SIM_RUN) --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(addprefix -v ,$(SIM_CELLS)) \
			$(BENCH_FILES) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$run"; \
		else \
			echo "FAIL $$run ($$log)"; touch build/sim/failed; \
		fi; \
	done < build/sim/runs.txt
	if [ -e build/sim/failed ]; then rm build/sim/failed; exit 1; fi

# reference model against its directed cases
model-check:
	mkdir -p build/model
	$(SIM_RUN) --top csx_model_check model/csx_model_pkg.sv model/csx_model_check.sv > build/model/check.log 2>&1 \
		|| { tail -20 build/model/check.log; exit 1; }
	grep -E '^[1-9][0-9]* passed, 0 failed' build/model/check.log

# sign-off checks on the sources alone
bench:
	$(SIGNOFF_1G2) --only lock,design,bench --out build/signoff-bench

# Coverage and mutants, in CI at two lanes (2l-verify), where every line of
# the one-lane build is present too; make signoff runs them in every
# configuration. Its simulations are independent and seeded, so their number
# side by side changes only the time.
VERIFY_JOBS ?= 8
VERIFY_CONFIG ?= signoff/csx.toml
VERIFY_OUT ?= build/signoff-verify
verify:
	signoff run $(VERIFY_CONFIG) -j $(VERIFY_JOBS) --only lock,design,bench,coverage,mutants --out $(VERIFY_OUT)

# the set that CI runs: the quick checks first, one at a time, since they
# make the cell models and other inputs that later steps share; then three
# chains side by side: the proofs and the one-lane bench, both products'
# flows through placement (one at a time, for memory), and the derivative's
# coverage and mutants
CHECK_FIRST := model-check unit unit-faults core-reset-check core-reset-faults 2l-unit 2l-unit-faults gate-check gate-check-2l \
	bench-lanes-faults gate-proof gate-proof-2l gate-table-check gate-table-faults
CHECK_PROOFS := mem-gate-proof reg-gate-proof bench
CHECK_FLOWS := synth equiv place equiv-place early floor-check scan-shift \
	2l-synth 2l-equiv 2l-place 2l-equiv-place 2l-early 2l-floor-check 2l-scan-shift
CHECK_VERIFY := 2l-verify
CHECK_STEPS := $(CHECK_FIRST) $(CHECK_PROOFS) $(CHECK_FLOWS) $(CHECK_VERIFY)

check: $(CHECK_STEPS)

check-steps:
	@echo $(CHECK_STEPS)

# one line of steps for each part of CI, the first run alone and the others side by side
check-chains:
	@echo $(CHECK_FIRST)
	@echo $(CHECK_VERIFY)
	@echo $(CHECK_PROOFS)
	@echo $(CHECK_FLOWS)

# the whole sign-off from a clean build: the reference layout of release 1.1
# for the drop-in comparison, the layout, both grades' sign-offs and then the
# project's own checks, then the two-lane derivative's sign-off, checks,
# views, arrivals and models against release 2.0 with the models' fault
# check, macro clocks against release 2.0 and power by unit and at idle
signoff: reference-check $(FINAL_GDS)
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_1G2) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k floor-check xprop scan-shift SCAN_DB=$(FINAL_ODB) vt-mix VT_INPUT=$(FINAL_DEF) || status=1; \
	$(MAKE) -k views views-check port-latency interface-latency || status=1; \
	$(MAKE) -k slack-report slack-report-1g1 || status=1; \
	$(MAKE) -k copy-reset-proof box-only-read-proof box-only-mutants || status=1; \
	$(MAKE) 2l-signoff || status=1; \
	$(MAKE) -k gate-proof-2l 2l-floor-check 2l-xprop 2l-scan-shift SCAN_DB=$(DERIVATIVE_DIR)/pnr/eco.odb \
		2l-vt-mix VT_INPUT=$(DERIVATIVE_DIR)/pnr/eco.def || status=1; \
	$(MAKE) -k 2l-views 2l-views-check 2l-interface-latency model-compare-faults || status=1; \
	$(MAKE) -k 2l-macro-clocks MACRO_CLOCKS_REFERENCE=$(REF_2L_BUILD) 2l-power-units 2l-idle-power || status=1; \
	exit $$status

# two-lane derivative
# Its synthesis and layout run at 1.1 GHz in a build folder of their own, and
# 2l-TARGET makes any target of the flow there (2l-synth, 2l-place,
# 2l-route, 2l-equiv, 2l-floor-check). Synthesis takes the build of seed 1,
# whose estimate missed the clock by least of the five builds measured in run
# synth-2l.
DERIVATIVE_DIR := build/2l
SIGNOFF_2L = signoff run signoff/csx_2l.toml -j $(THREADS)
DERIVATIVE_VARS = LANES=2 CORE_PERIOD=909 SYNTH_SEED=1 RTL_DEFINES=CSX_FINE_GATING SYNTH_DIR=$(DERIVATIVE_DIR)/synth \
	PNR_DIR=$(DERIVATIVE_DIR)/pnr PNR_SETTINGS=flow/settings_2l.tcl \
	CHECKS_DIR=$(DERIVATIVE_DIR)/checks SIGNOFF_EARLY='$(SIGNOFF_2L)' EARLY_OUT=$(DERIVATIVE_DIR)/signoff-early \
	PUBLISHED_LAYOUT=runs/layout-2l.png PUBLISHED_LANE=doc/lane-band-2l.png \
	VERIFY_CONFIG=signoff/csx_2l.toml VERIFY_OUT=$(DERIVATIVE_DIR)/signoff-verify \
	VIEWS_DIR=$(DERIVATIVE_DIR)/views VIEWS_1G1=

2l-%: FORCE
	$(MAKE) $(DERIVATIVE_VARS) $*

# the derivative's whole sign-off on its routed layout, after the reference
# layout of release 2.0 for the drop-in comparison
2l-signoff: reference-2l-check
	$(MAKE) $(DERIVATIVE_VARS) route
	$(SIGNOFF_2L) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/*

FORCE:

