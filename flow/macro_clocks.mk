.PHONY: macro-clocks

# Clock arrival and slew at every macro clock pin, and the worst setup and
# hold over each macro's other pins, one session a corner, beside release
# 2.0's layout where the reference is built (design review PR1).
MACRO_CLOCKS_DIR ?= $(CHECKS_DIR)/macro_clocks
MACRO_CLOCKS_REFERENCE ?=

# DIRECTORY DATABASE VIEWS CORNER
define macro_clock_session
mkdir -p $1
PNR_RESULTS=$1 PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS) VIEWS_DIR=$3 VIEWS_WORK=$1 \
	VIEWS_DB=$2 VIEWS_CORNER=$4 MACRO_CLOCK_RESULT=$1/$4.txt \
	$(PNR) -no_init -exit flow/report_macro_clocks.tcl > $1/$4.log 2>&1 \
	|| { status=1; echo "$1 $4 stopped ($1/$4.log)"; tail -5 $1/$4.log; }
endef

macro-clocks: $(FINAL_ODB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/csx_$(corner).spef)
	rm -rf $(MACRO_CLOCKS_DIR)
	status=0; \
	$(foreach corner,$(VIEW_CORNERS),\
		$(call macro_clock_session,$(MACRO_CLOCKS_DIR)/new,$(FINAL_ODB),$(VIEWS_DIR),$(corner)); \
		$(if $(MACRO_CLOCKS_REFERENCE),$(call macro_clock_session,$(MACRO_CLOCKS_DIR)/reference,$(MACRO_CLOCKS_REFERENCE)/pnr/eco.odb,$(MACRO_CLOCKS_REFERENCE)/views,$(corner));)) \
	python3 flow/macro_clocks_report.py $(MACRO_CLOCKS_DIR) $(VIEW_CORNERS) | tee $(MACRO_CLOCKS_DIR)/macro_clocks.rpt || status=1; \
	exit $$status
