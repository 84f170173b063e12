.PHONY: eco-src eco-synth eco eco-gds eco-bench eco-start-check eco-checks eco-views eco-slack-report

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
	rm -rf $(ECO_DIR)/views $(ECO_DIR)/checks $(ECO_DIR)/floor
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

# The main flow's checks and views run on the ECO's layout. Its files are
# taken as they are (-o), so that no stage of the main flow starts in the
# ECO's folders.
ECO_FLOOR := $(ECO_DIR)/floor
ECO_MAKE = $(MAKE) -o $(ECO_PNR)/eco.odb -o $(ECO_PNR)/eco.def -o $(ECO_PNR)/eco.v -o $(ECO_PNR)/eco.gds \
	-o $(ECO_FLOOR)/10_detail_place.odb -o $(ECO_FLOOR)/10_detail_place.def \
	ROUTE_DIR=$(ECO_PNR) PNR_NETLIST=$(ECO_SYNTH)/csx.v CHECKS_DIR=$(ECO_DIR)/checks

eco-checks: $(ECO_PNR)/eco.odb
	mkdir -p $(ECO_FLOOR)
	ln -sfn $(abspath $(ECO_PNR)/eco.odb) $(ECO_FLOOR)/10_detail_place.odb
	ln -sfn $(abspath $(ECO_PNR)/eco.def) $(ECO_FLOOR)/10_detail_place.def
	ln -sfn $(abspath $(PNR_DIR)/7_columns.def) $(ECO_FLOOR)/7_columns.def
	cp $(PNR_DIR)/columns.sites $(ECO_FLOOR)/columns.sites
	status=0; \
	$(ECO_MAKE) PNR_DIR=$(ECO_FLOOR) floor-check || status=1; \
	$(ECO_MAKE) xprop XPROP_RTL="$(ECO_RTL)" || status=1; \
	$(ECO_MAKE) scan-shift SCAN_DB=$(ECO_PNR)/eco.odb SCAN_REPORT=$(ECO_PNR)/scan_chains.rpt || status=1; \
	$(ECO_MAKE) vt-mix VT_INPUT=$(ECO_PNR)/eco.def || status=1; \
	exit $$status

eco-views: $(ECO_PNR)/eco.gds
	$(ECO_MAKE) VIEWS_DIR=$(ECO_DIR)/views views views-check

eco-slack-report:
	$(MAKE) slack-report ROUTE_DIR=$(ECO_PNR) SLACK_DB=$(ECO_PNR)/eco.def \
		SLACK_SPEF_DIR=build/signoff/csx-eco/parasitics SLACK_DIR=$(ECO_DIR)/slack
