VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
# the one-lane layout also carries the 1.1 GHz grade's constraints; the
# derivative has one grade, at its own period
VIEWS_1G1 ?= 1

VIEWS := $(addprefix $(VIEWS_DIR)/,csx.gds csx.lef csx.v columns.tcl displacement.rpt \
	$(foreach corner,$(VIEW_CORNERS),csx_$(corner).lib csx_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),csx_$(mode).sdc $(if $(VIEWS_1G1),csx_1g1_$(mode).sdc)))

VIEWS_ENV = PNR_RESULTS=$(ROUTE_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS) \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DB=$(FINAL_ODB)

.PHONY: views views-check views-compare

views: $(VIEWS)

# Each stage runs in a session of its own: STAGE LOG [VARIABLES]
define views_stage
mkdir -p $(VIEWS_WORK)
$(VIEWS_ENV) $3 $(PNR) -no_init -exit flow/$1.tcl > $(VIEWS_WORK)/$2.log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$2.log; exit 1; }
endef

# signed-off layout and netlist, as they are
$(VIEWS_DIR)/csx.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/csx.v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/columns.tcl: flow/columns.tcl
	mkdir -p $(@D)
	cp $< $@

# The displacement report reads 10_detail_place.odb in the folder that
# PNR_RESULTS names, so a folder of its own holds the final database under
# that name, beside the scripted sites.
$(VIEWS_DIR)/displacement.rpt: flow/report_displacement.tcl flow/settings.tcl $(PNR_SETTINGS) $(FINAL_ODB)
	mkdir -p $(VIEWS_WORK)/placement
	ln -sfn $(abspath $(FINAL_ODB)) $(VIEWS_WORK)/placement/10_detail_place.odb
	ln -sfn $(abspath $(ROUTE_DIR)/columns.sites) $(VIEWS_WORK)/placement/columns.sites
	PNR_RESULTS=$(VIEWS_WORK)/placement PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS) \
		$(PNR) -no_init -exit flow/report_displacement.tcl > $(VIEWS_WORK)/displacement.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/displacement.log; exit 1; }
	cp $(VIEWS_WORK)/placement/displacement.rpt $@

$(VIEWS_DIR)/csx.lef: flow/views_lef.tcl flow/views_common.tcl flow/settings.tcl $(PNR_SETTINGS) $(FINAL_ODB)
	$(call views_stage,views_lef,lef)

$(addprefix $(VIEWS_DIR)/,$(foreach corner,$(VIEW_CORNERS),csx_$(corner).spef)) &: \
		flow/views_spef.tcl flow/views_common.tcl flow/settings.tcl $(PNR_SETTINGS) $(FINAL_ODB)
	$(call views_stage,views_spef,spef)

# one session a corner, since with both loaded the fast model takes slow delays
$(VIEWS_DIR)/csx_%.lib: flow/views_lib.tcl flow/views_common.tcl flow/settings.tcl $(PNR_SETTINGS) constraints/func.sdc \
		$(FINAL_ODB) $(VIEWS_DIR)/csx_%.spef
	$(call views_stage,views_lib,lib_$*,VIEWS_CORNER=$*)

# the 1.1 GHz grade's constraints on the same layout
$(VIEWS_DIR)/csx_1g1_%.sdc: flow/views_sdc.tcl flow/views_common.tcl flow/settings.tcl $(PNR_SETTINGS) constraints/%.sdc \
		$(FINAL_ODB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/csx_$(corner).spef)
	$(call views_stage,views_sdc,sdc_1g1_$*,VIEWS_MODE=$* VIEWS_SDC_NAME=csx_1g1_$* CORE_PERIOD=909)

$(VIEWS_DIR)/csx_%.sdc: flow/views_sdc.tcl flow/views_common.tcl flow/settings.tcl $(PNR_SETTINGS) constraints/%.sdc \
		$(FINAL_ODB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/csx_$(corner).spef)
	$(call views_stage,views_sdc,sdc_$*,VIEWS_MODE=$*)

# read-back of the views as an integrator takes them
VIEWS_CHECK := $(VIEWS_WORK)/check

# Each step prints its failures and a closing verdict line, and a step that
# stops before its verdict shows the end of its log.
define views_check_step
$(VIEWS_ENV) VIEWS_CHECK=$(VIEWS_CHECK) $2 $(PNR) -no_init -exit flow/$1.tcl > $(VIEWS_CHECK)/$3.log 2>&1 \
	|| { status=1; grep -q '^views-check' $(VIEWS_CHECK)/$3.log || tail -5 $(VIEWS_CHECK)/$3.log; }; \
grep -E '^(FAIL|views-check)' $(VIEWS_CHECK)/$3.log || status=1
endef

# models against the flat timing of the routed netlist, one session a corner
VIEWS_COMPARE := $(VIEWS_WORK)/compare

define views_compare_step
$(VIEWS_ENV) VIEWS_COMPARE=$(VIEWS_COMPARE) VIEWS_CORNER=$1 $(PNR) -no_init -exit flow/views_compare.tcl \
	> $(VIEWS_COMPARE)/$1.log 2>&1 \
	|| { status=1; grep -q '^views-compare' $(VIEWS_COMPARE)/$1.log || tail -5 $(VIEWS_COMPARE)/$1.log; }; \
grep -E '^(FAIL|views-compare)' $(VIEWS_COMPARE)/$1.log || status=1
endef

views-compare: $(VIEWS)
	mkdir -p $(VIEWS_COMPARE)
	status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call views_compare_step,$(corner));) \
	exit $$status

views-check: $(VIEWS)
	mkdir -p $(VIEWS_CHECK) $(VIEWS_COMPARE)
	status=0; \
	$(call views_check_step,views_check,,abstract); \
	$(foreach mode,$(VIEW_MODES),$(call views_check_step,views_check_netlist,VIEWS_MODE=$(mode),netlist_$(mode));) \
	$(foreach corner,$(VIEW_CORNERS),$(call views_compare_step,$(corner));) \
	exit $$status

# Mean clock arrival at each interface's port registers, at SS and FF, one
# session a corner, from the routed database and its SPEF views: the
# insertion delay that a parent balances against. The derivative's figures
# are compared with those of release 2.0's rebuilt layout and views, and none
# may move by more than 5 ps. Its timing models are then compared with 2.0's
# port bit by port bit. The one-lane block's arrivals are printed alone, and
# its port-latency compares them with release 1.2's.
INTERFACE_LATENCY := $(VIEWS_WORK)/latency
# release compared with, none for the one-lane block
INTERFACE_REFERENCE ?= $(if $(filter 2,$(LANES)),2.0)

# FOLDER DATABASE VIEWS CORNER
define interface_session
mkdir -p $1
PNR_RESULTS=$1 PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS) \
	VIEWS_DIR=$3 VIEWS_WORK=$1 VIEWS_DB=$2 VIEWS_CORNER=$4 LATENCY_RESULT=$1/$4.txt \
	$(PNR) -no_init -exit flow/port_latency.tcl > $1/$4.log 2>&1 \
	|| { status=1; echo "$4 stopped ($1/$4.log)"; tail -5 $1/$4.log; }
endef

.PHONY: interface-latency
interface-latency: $(FINAL_ODB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/csx_$(corner).spef) \
		$(if $(INTERFACE_REFERENCE),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/csx_$(corner).lib) reference-2l-views)
	rm -rf $(INTERFACE_LATENCY)
	mkdir -p $(INTERFACE_LATENCY)
	status=0; \
	$(if $(INTERFACE_REFERENCE),\
		$(foreach corner,$(VIEW_CORNERS),\
			$(call interface_session,$(INTERFACE_LATENCY)/$(INTERFACE_REFERENCE),$(REF_2L_ODB),$(REF_2L_VIEWS),$(corner)); \
			$(call interface_session,$(INTERFACE_LATENCY)/new,$(FINAL_ODB),$(VIEWS_DIR),$(corner));) \
		python3 flow/port_latency_report.py --against $(INTERFACE_REFERENCE) $(INTERFACE_LATENCY)/latency.rpt \
			$(INTERFACE_LATENCY) $(REF_2L_VIEWS) $(VIEWS_DIR) || status=1;,\
		$(foreach corner,$(VIEW_CORNERS),\
			$(call interface_session,$(INTERFACE_LATENCY),$(FINAL_ODB),$(VIEWS_DIR),$(corner)); \
			grep '^interface ' $(INTERFACE_LATENCY)/$(corner).txt | sed 's/^/$(corner) /' || status=1;)) \
	exit $$status

# Release 2.0's models against themselves must pass with no figure changed.
# A copy with one curve input's hold raised by 2 ps and one output's late
# clock-to-output by 10 ps in the SS model must fail on these two port bits
# and no other.
MODEL_FAULT_DIR = $(CHECKS_DIR)/model_faults
MODEL_FAULT_HOLD := curve_id[3]
MODEL_FAULT_OUTPUT := frame_valid

# failing port bits of a model report, as CORNER PORT lines
model_failing_ports = sed -n '/^failing arcs$$/,/^$$/p' $1 | awk 'NR > 2 && NF { print $$1, $$3 }' | sort -u

.PHONY: model-compare-faults
model-compare-faults: reference-2l-views
	rm -rf $(MODEL_FAULT_DIR)
	mkdir -p $(MODEL_FAULT_DIR)/views
	status=0; \
	python3 flow/port_latency_report.py --models 2.0 $(MODEL_FAULT_DIR)/self.rpt $(REF_2L_VIEWS) $(REF_2L_VIEWS) \
		> /dev/null || status=1; \
	grep -E '^(FAIL|note models|model-compare)' $(MODEL_FAULT_DIR)/self.rpt || status=1; \
	[ "$$(grep -cE '^note models (ss|ff): [1-9][0-9]* figures compared, 0 differ$$' $(MODEL_FAULT_DIR)/self.rpt)" = 2 ] \
		|| { echo "FAIL release 2.0's models differ from themselves"; status=1; }; \
	python3 tests/models/alter_model.py $(REF_2L_VIEWS)/csx_ss.lib $(MODEL_FAULT_DIR)/views/csx_ss.lib \
		--hold '$(MODEL_FAULT_HOLD)' 2 --output '$(MODEL_FAULT_OUTPUT)' 10 || exit 1; \
	cp $(REF_2L_VIEWS)/csx_ff.lib $(MODEL_FAULT_DIR)/views/csx_ff.lib; \
	if python3 flow/port_latency_report.py --models 2.0 $(MODEL_FAULT_DIR)/fault.rpt $(REF_2L_VIEWS) \
			$(MODEL_FAULT_DIR)/views > /dev/null; then \
		echo "MISSED the altered model passed ($(MODEL_FAULT_DIR)/fault.rpt)"; status=1; \
	fi; \
	grep -E '^(FAIL|model-compare)' $(MODEL_FAULT_DIR)/fault.rpt; \
	found=$$($(call model_failing_ports,$(MODEL_FAULT_DIR)/fault.rpt)); \
	expected=$$(printf 'ss %s\nss %s\n' '$(MODEL_FAULT_HOLD)' '$(MODEL_FAULT_OUTPUT)' | sort -u); \
	if [ "$$found" = "$$expected" ]; then \
		echo "caught exactly $(MODEL_FAULT_HOLD) and $(MODEL_FAULT_OUTPUT) at ss"; \
	else \
		echo "MISSED failing port bits are:" $$found; status=1; \
	fi; \
	exit $$status
