.PHONY: reference-2l reference-2l-check reference-2l-views

# release 2.0's commit, the derivative's first release, rebuilt in a tree of
# its own
REF_2L_COMMIT := 8f4f2db
REF_2L_DIR := build/ref-2l
REF_2L_SRC := $(REF_2L_DIR)/src
REF_2L_HASH := flow/reference_2l.sha256

# release 2.0's routed layout and its views
REF_2L_BUILD := $(REF_2L_DIR)/build/2l
REF_2L_DEF := $(REF_2L_BUILD)/pnr/eco.def
REF_2L_ODB := $(REF_2L_BUILD)/pnr/eco.odb
REF_2L_VIEWS := $(REF_2L_BUILD)/views
REF_2L_OUTPUTS := $(REF_2L_DEF) $(REF_2L_ODB) \
	$(foreach corner,ss ff,$(REF_2L_VIEWS)/csx_$(corner).lib $(REF_2L_VIEWS)/csx_$(corner).spef)
.PRECIOUS: $(REF_2L_OUTPUTS)

# The environment is cleared as for release 1.2's tree, and of the names that
# release 2.0's make sets with ?= as well.
REF_2L_ENV = env $(addprefix -u ,$(sort $(REF_CLEAR) \
	$(shell git grep -h -o -E '^[A-Z_]+ \?=' $(REF_2L_COMMIT) -- Makefile '*.mk' | cut -d' ' -f1)))
REF_2L_MAKE = $(REF_2L_ENV) $(MAKE) $(REF_FLAGS) -C $(REF_2L_SRC) THREADS=$(THREADS) 2l-route 2l-views

$(REF_2L_SRC)/extracted: FORCE
	@if [ "$$(cat $@ 2> /dev/null)" != $(REF_2L_COMMIT) ]; then \
		echo "extracting $(REF_2L_COMMIT) into $(REF_2L_SRC)"; \
		rm -rf $(REF_2L_SRC); \
		mkdir -p $(REF_2L_SRC) $(REF_2L_DIR)/build; \
		git archive $(REF_2L_COMMIT) | tar -x -C $(REF_2L_SRC); \
		ln -sfn ../build $(REF_2L_SRC)/build; \
		echo $(REF_2L_COMMIT) > $@; \
	fi

# the old tree's derivative layout, then its views
$(REF_2L_OUTPUTS) &: | $(REF_2L_SRC)/extracted
	$(REF_2L_MAKE)

define reference_2l_check
sed 's|  .*|  $(REF_2L_DEF)|' $(REF_2L_HASH) | sha256sum --check --strict - \
	|| { echo "$(REF_2L_DEF) is not the routed layout of release 2.0 ($(REF_2L_HASH))"; exit 1; }
endef

reference-2l-check: $(REF_2L_DEF)
	$(reference_2l_check)

reference-2l-views: reference-2l-check $(REF_2L_OUTPUTS)

reference-2l: $(REF_2L_SRC)/extracted
	$(REF_2L_MAKE)
	$(reference_2l_check)

# Release 2.0's port arrivals in the tree stage's own terms, for the
# derivative's arrival targets. The tree stage's database is read after its
# repair, which resizes no clock buffer.
REF_2L_ARRIVALS := $(REF_2L_DIR)/port_arrival.txt

.PHONY: reference-2l-arrivals
reference-2l-arrivals: reference-2l-check
	PNR_RESULTS=$(REF_2L_DIR) PNR_NETLIST=$(REF_2L_BUILD)/synth/csx.v PNR_SDC=constraints/func.sdc \
		PNR_SETTINGS=flow/settings_2l.tcl CORE_PERIOD=909 ARRIVAL_DB=$(REF_2L_BUILD)/pnr/11_cts.odb \
		ARRIVAL_REPORT=$(REF_2L_ARRIVALS) $(PNR) -no_init -exit flow/port_arrival_measure.tcl \
		> $(REF_2L_DIR)/port_arrival.log 2>&1 || { tail -20 $(REF_2L_DIR)/port_arrival.log; exit 1; }
	cat $(REF_2L_ARRIVALS)
