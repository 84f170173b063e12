.PHONY: reference reference-check port-latency

# release 1.2's commit, rebuilt in a tree of its own
REF_COMMIT := 8c45145
REF_DIR := build/ref
REF_SRC := $(REF_DIR)/src
REF_HASH := flow/reference.sha256

# release 1.1's routed DEF, and release 1.2's layout and views
REF_DEF := $(REF_DIR)/build/pnr/eco.def
REF12_ODB := $(REF_DIR)/build/eco/pnr/eco.odb
REF12_VIEWS := $(REF_DIR)/build/eco/views
REF_OUTPUTS := $(REF_DEF) $(REF12_ODB) \
	$(foreach corner,ss ff,$(REF12_VIEWS)/csx_$(corner).lib $(REF12_VIEWS)/csx_$(corner).spef)
.PRECIOUS: $(REF_OUTPUTS)

# The old tree's make must see its own defaults. Variables given to this make
# on its command line, its exports and every name that the old tree sets with
# ?= are taken out of the environment, and only the dry-run, question, touch,
# keep-going and silent flags are passed on.
REF_FLAGS = $(strip $(foreach flag,n q t k s,$(if $(findstring $(flag),$(firstword -$(MAKEFLAGS))),-$(flag))))
REF_CLEAR = MAKEFLAGS MFLAGS MAKEOVERRIDES GNUMAKEFLAGS CORE_PERIOD SLACK_REPORT_CHECK RTL_DEFINES \
	$(foreach name,$(.VARIABLES),$(if $(findstring command line,$(origin $(name))),$(name))) \
	$(shell git grep -h -o -E '^[A-Z_]+ \?=' $(REF_COMMIT) -- Makefile '*.mk' | cut -d' ' -f1)
REF_ENV = env $(addprefix -u ,$(sort $(REF_CLEAR)))

# The stamp holds the commit that the tree was taken from. A build folder
# copied from another checkout keeps its links to the ECO's layout in that
# checkout, so the old make is made to link them again.
$(REF_SRC)/extracted: FORCE
	@if [ "$$(cat $@ 2> /dev/null)" != $(REF_COMMIT) ]; then \
		echo "extracting $(REF_COMMIT) into $(REF_SRC)"; \
		rm -rf $(REF_SRC); \
		mkdir -p $(REF_SRC) $(REF_DIR)/build; \
		git archive $(REF_COMMIT) | tar -x -C $(REF_SRC); \
		ln -sfn ../build $(REF_SRC)/build; \
		rm -f $(REF_DIR)/build/eco/route/linked; \
		echo $(REF_COMMIT) > $@; \
	fi

# release 1.1's layout, then release 1.2's ECO layout and views
$(REF_OUTPUTS) &: | $(REF_SRC)/extracted
	$(REF_ENV) $(MAKE) $(REF_FLAGS) -C $(REF_SRC) THREADS=$(THREADS) eco eco-views

define reference_check
sed 's|  .*|  $(REF_DEF)|' $(REF_HASH) | sha256sum --check --strict - \
	|| { echo "$(REF_DEF) is not the routed layout of release 1.1 ($(REF_HASH))"; exit 1; }
endef

reference-check: $(REF_DEF)
	$(reference_check)

reference: $(REF_SRC)/extracted
	$(REF_ENV) $(MAKE) $(REF_FLAGS) -C $(REF_SRC) THREADS=$(THREADS) eco eco-views
	$(reference_check)

# mean clock arrival at the port registers and the curve input hold, of a
# layout and its views against release 1.2's
LATENCY_ODB ?= $(FINAL_ODB)
LATENCY_VIEWS ?= $(VIEWS_DIR)
LATENCY_DIR ?= build/checks/port_latency
LATENCY_CORNERS := ss ff
LATENCY_REPORT = $(LATENCY_DIR)/port_latency.rpt

# one session a layout and corner, since with both corners loaded the fast
# arrivals take slow values: SIDE DATABASE VIEWS CORNER
define latency_session
mkdir -p $(LATENCY_DIR)/$1
PNR_RESULTS=$(LATENCY_DIR)/$1 PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) VIEWS_DIR=$3 VIEWS_WORK=$(LATENCY_DIR)/$1 \
	VIEWS_DB=$2 VIEWS_CORNER=$4 LATENCY_RESULT=$(LATENCY_DIR)/$1/$4.txt \
	$(PNR) -no_init -exit flow/port_latency.tcl > $(LATENCY_DIR)/$1/$4.log 2>&1 \
	|| { status=1; echo "$1 $4 stopped ($(LATENCY_DIR)/$1/$4.log)"; tail -5 $(LATENCY_DIR)/$1/$4.log; }
endef

port-latency: reference-check $(REF_OUTPUTS) $(LATENCY_ODB) \
		$(foreach corner,$(LATENCY_CORNERS),$(LATENCY_VIEWS)/csx_$(corner).lib $(LATENCY_VIEWS)/csx_$(corner).spef)
	rm -rf $(LATENCY_DIR)
	status=0; \
	$(foreach corner,$(LATENCY_CORNERS),\
		$(call latency_session,1.2,$(REF12_ODB),$(REF12_VIEWS),$(corner)); \
		$(call latency_session,new,$(LATENCY_ODB),$(LATENCY_VIEWS),$(corner));) \
	python3 flow/port_latency_report.py $(LATENCY_REPORT) $(LATENCY_DIR) $(REF12_VIEWS) $(LATENCY_VIEWS) || status=1; \
	exit $$status
