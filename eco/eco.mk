.PHONY: eco-src eco-synth eco eco-gds eco-bench eco-start-check eco-checks eco-views eco-slack-report \
	eco-mutants eco-proof eco-same-set eco-publish-pictures

# ECO 1 (CTRL.box_only) on the routed database of release 1.1
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCH := eco/box_only.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*/*.sv))
ECO_SIGNOFF = signoff run signoff/csx_eco.toml -j $(THREADS)

# The routed DEF of run signoff-7, which release 1.1 was signed off on.
ECO_START_HASH := eco/start.sha256

# patched copy of the sources
$(ECO_DIR)/src.sha: FORCE
	@$(call stamp,$(ECO_PATCH) $(ECO_SOURCES),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/patched

# synthesis of the patched RTL, the reference of the ECO's equivalence
eco-synth: $(ECO_SRC)/patched
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH) RTL="$(ECO_RTL)"

# The ECO starts only from the signed-off layout.
eco-start-check: $(FINAL_DEF)
	sha256sum --check --strict --quiet $(ECO_START_HASH) \
		|| { echo "$(FINAL_DEF) is not the routed layout of release 1.1 ($(ECO_START_HASH))"; exit 1; }

# stages, each reading the database of the one before
define eco_stage
mkdir -p $(ECO_PNR)
ECO_START=$(FINAL_ODB) ECO_START_SCAN=$(PNR_DIR)/scan_chains.rpt PNR_RESULTS=$(ECO_PNR) \
	PNR_NETLIST=$(ECO_SYNTH)/csx.v PNR_SDC=$(PNR_SDC) $(PNR) -no_init -exit eco/$(1).tcl > $(ECO_PNR)/$(1).log 2>&1 \
	|| { tail -20 $(ECO_PNR)/$(1).log; exit 1; }
endef

$(ECO_PNR)/box_only.sha: eco-start-check FORCE
	@$(call stamp,eco/box_only.tcl flow/settings.tcl $(PNR_SDC) $(FINAL_DEF) $(PNR_DIR)/scan_chains.rpt,$(TOOL_VERSIONS))

$(ECO_PNR)/2_global_route.odb: $(ECO_PNR)/box_only.sha
	$(call eco_stage,box_only)
	cp $(PNR_DIR)/columns.sites $(ECO_PNR)/columns.sites

$(ECO_PNR)/route.sha: $(ECO_PNR)/2_global_route.odb FORCE
	@$(call stamp,eco/route.tcl flow/settings.tcl $(PNR_SDC) $<,$(TOOL_VERSIONS))

$(ECO_PNR)/3_detail_route.odb: $(ECO_PNR)/route.sha
	$(call eco_stage,route)

$(ECO_PNR)/finish.sha: $(ECO_PNR)/3_detail_route.odb FORCE
	@$(call stamp,eco/finish.tcl flow/settings.tcl $(PNR_SDC) $<,$(TOOL_VERSIONS))

# Views and checks of an earlier ECO layout are cleared with it.
$(ECO_PNR)/eco.odb: $(ECO_PNR)/finish.sha
	rm -rf $(ECO_DIR)/views $(ECO_DIR)/checks $(ECO_DIR)/floor $(ECO_DIR)/route
	$(call eco_stage,finish)

$(ECO_PNR)/eco.def $(ECO_PNR)/eco.v: $(ECO_PNR)/eco.odb ;

$(ECO_PNR)/gds.sha: $(ECO_PNR)/eco.def FORCE
	@$(call stamp,flow/gds.py $< $(GDS_LEFS) $(GDS_CELLS),$(shell $(GDS_TOOL) -v))

$(ECO_PNR)/eco.gds: $(ECO_PNR)/gds.sha
	$(GDS_TOOL) -zz -r flow/gds.py \
		-rd tech=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(ECO_PNR)/eco.def \
		-rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
		-rd allow_empty='$(GDS_EMPTY)' -rd out=$@ > $(ECO_PNR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_PNR)/gds.log; exit 1; }

eco: eco-synth
	$(MAKE) $(ECO_PNR)/eco.gds

eco-gds: eco

# the ECO's bench, as CI runs it
eco-bench: $(ECO_SRC)/patched
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff-eco-bench

# The main flow's checks and views run on the ECO's layout, through folders
# of links under the names that the main flow reads. The links are taken as
# they are (-o), so that no stage of the main flow starts there.
ECO_ROUTE := $(ECO_DIR)/route
ECO_FLOOR := $(ECO_DIR)/floor
ECO_MAKE = $(MAKE) -o $(ECO_ROUTE)/eco.odb -o $(ECO_ROUTE)/eco.def -o $(ECO_ROUTE)/eco.v -o $(ECO_ROUTE)/eco.gds \
	-o $(ECO_FLOOR)/10_detail_place.odb -o $(ECO_FLOOR)/10_detail_place.def \
	ROUTE_DIR=$(ECO_ROUTE) PNR_NETLIST=$(ECO_SYNTH)/csx.v CHECKS_DIR=$(ECO_DIR)/checks

define eco_link
ln -sfn $(abspath $1) $2
endef

$(ECO_ROUTE)/linked: $(ECO_PNR)/eco.gds
	mkdir -p $(ECO_ROUTE)
	$(foreach file,eco.odb eco.def eco.v eco.gds columns.sites scan_chains.rpt,\
		$(call eco_link,$(ECO_PNR)/$(file),$(ECO_ROUTE)/$(file));)
	touch $@

eco-checks: $(ECO_ROUTE)/linked
	mkdir -p $(ECO_FLOOR)
	$(call eco_link,$(ECO_PNR)/eco.odb,$(ECO_FLOOR)/10_detail_place.odb)
	$(call eco_link,$(ECO_PNR)/eco.def,$(ECO_FLOOR)/10_detail_place.def)
	$(call eco_link,$(PNR_DIR)/7_columns.def,$(ECO_FLOOR)/7_columns.def)
	$(call eco_link,$(PNR_DIR)/columns.sites,$(ECO_FLOOR)/columns.sites)
	status=0; \
	$(ECO_MAKE) PNR_DIR=$(ECO_FLOOR) floor-check || status=1; \
	$(ECO_MAKE) xprop XPROP_RTL="$(ECO_RTL)" || status=1; \
	$(ECO_MAKE) scan-shift SCAN_DB=$(ECO_ROUTE)/eco.odb SCAN_REPORT=$(ECO_ROUTE)/scan_chains.rpt || status=1; \
	$(ECO_MAKE) vt-mix VT_INPUT=$(ECO_ROUTE)/eco.def || status=1; \
	exit $$status

eco-views: $(ECO_ROUTE)/linked
	$(ECO_MAKE) VIEWS_DIR=$(ECO_DIR)/views views views-check

eco-slack-report: $(ECO_ROUTE)/linked
	$(ECO_MAKE) slack-report SLACK_DB=$(ECO_ROUTE)/eco.def \
		SLACK_SPEF_DIR=build/signoff/csx-eco/parasitics SLACK_DIR=$(ECO_DIR)/slack

# mutants of the changed lines, and the proofs that cover their survivors
ECO_MUTANT_SIM = $(SIM) sim --threads 1 --seed 1 $(addprefix -v ,$(SIM_CELLS))
ECO_PROOF_MUTANTS := copy_reset_1 copy_reset_lost copy_inverted

eco-mutants: $(ECO_SRC)/patched $(SIM_CELLS)
	python3 eco/mutants.py eco/mutants.toml eco/design.json $(ECO_SRC) $(ECO_DIR)/mutants 8 600 \
		-- $(ECO_MUTANT_SIM)

# The task on copy_inverted must find its counterexample, which shows that
# the proof can fail.
eco-proof: $(ECO_SRC)/patched
	rm -rf $(ECO_DIR)/formal
	for mutant in $(ECO_PROOF_MUTANTS); do \
		python3 eco/mutants.py --module eco/mutants.toml $$mutant $(ECO_SRC)/rtl/csx_regs.sv \
			$(ECO_DIR)/formal/$$mutant.sv csx_regs_mutant || exit 1; \
	done
	sby -f --prefix $(ECO_DIR)/formal/copy_reset eco/copy_reset.sby > $(ECO_DIR)/formal/copy_reset.log 2>&1 \
		|| { grep -E 'summary|DONE' $(ECO_DIR)/formal/copy_reset.log; exit 1; }
	grep -E 'DONE' $(ECO_DIR)/formal/copy_reset.log

# Listed miss: one control state for every curve, which the RTL does not keep
# when a copy lands between the two issue stages. This run fails.
eco-same-set: $(ECO_SRC)/patched $(SIM_CELLS)
	mkdir -p $(ECO_DIR)/sim
	$(SIM_RUN) --timescale 1ns/1ps --top csx_tb $(addprefix -v ,$(SIM_CELLS)) \
		$(shell python3 -c 'import json; d = json.load(open("eco/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
		+test=box_only_suite +part=4 +seed=16 +same_set +period_ns=0.909 > $(ECO_DIR)/sim/same_set.log 2>&1 || true
	grep -E '^(ERROR|BENCH)' $(ECO_DIR)/sim/same_set.log | head -5
	grep -q '^BENCH PASS' $(ECO_DIR)/sim/same_set.log

# pictures of the ECO's layout: the whole die, and the register port's corner
# with the new cells
$(ECO_PNR)/eco_cells.png: eco/picture.tcl $(ECO_PNR)/eco.def
	PNR_RESULTS=$(ECO_PNR) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_init -exit eco/picture.tcl \
		> $(ECO_PNR)/eco_cells.log 2>&1 || { tail -20 $(ECO_PNR)/eco_cells.log; exit 1; }

eco-publish-pictures: $(ECO_ROUTE)/linked $(ECO_PNR)/eco_cells.png
	$(ECO_MAKE) $(ECO_ROUTE)/eco.png
	$(PICTURE_PALETTE) $(ECO_ROUTE)/eco.png -colors 64 PNG8:runs/layout.png
	$(PICTURE_PALETTE) $(ECO_PNR)/eco_cells.png -colors 64 PNG8:runs/eco-cells.png
