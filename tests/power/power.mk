.PHONY: power-units idle-power idle-sim workload-power

# inputs default to this build's routed layout and the product's sign-off
POWER_DIR = $(CHECKS_DIR)/power
POWER_PRODUCT = $(if $(filter 2,$(LANES)),csx-2l,csx)
POWER_SIGNOFF ?= build/signoff/$(POWER_PRODUCT)
POWER_THREADS ?= 3

# The memory views carry no array power. The requirements assume 2.5 mW for
# each 64x256 RAM and 1.5 mW for each register file.
POWER_MEMORY_MW ?= fakeram7_64x256 2.5 fakeregfile_128x64 1.5
export POWER_MEMORY_MW ASAP7

# breakdown by unit
POWER_TABLE ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_NETLIST ?= $(PNR_DIR)/eco.v
POWER_FIGURES ?= $(wildcard $(POWER_SIGNOFF)/report.json)
POWER_UNITS ?= $(POWER_DIR)/units.txt

power-units:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_units.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) \
		--liberty $(CELL_LIBS) $(MACRO_LIBS) --memory-mw $(POWER_MEMORY_MW) \
		$(if $(POWER_FIGURES),--figures $(POWER_FIGURES)) > $(POWER_UNITS) \
		|| { cat $(POWER_UNITS); exit 1; }
	cat $(POWER_UNITS)

# idle: clocks running, no curves, after both resets, register port quiet
IDLE_NETLIST ?= $(PNR_DIR)/eco.v
IDLE_DB ?= $(PNR_DIR)/eco.odb
IDLE_SPEF ?= $(wildcard $(POWER_SIGNOFF)/parasitics/SS.spef)
IDLE_CYCLES ?= 2200
IDLE_VCD = $(POWER_DIR)/idle.vcd

idle-sim: $(IDLE_VCD)

$(IDLE_VCD): override THREADS := $(POWER_THREADS)
$(IDLE_VCD): $(IDLE_NETLIST) tests/power/idle_tb.sv $(CHECK_CELLS)
	mkdir -p $(@D)
	$(SIM_RUN) --top idle_tb -G LANES=$(LANES) $(addprefix -v ,$(CHECK_CELLS)) rtl/macros/*.sv \
		$(IDLE_NETLIST) tests/power/idle_tb.sv +vcd=$@.part +cycles=$(IDLE_CYCLES) > $(POWER_DIR)/idle_sim.log 2>&1 \
		|| { grep -E '^ERROR|^idle|rror:' $(POWER_DIR)/idle_sim.log | head -20; rm -f $@.part; exit 1; }
	grep -E '^(IDLE|idle)' $(POWER_DIR)/idle_sim.log
	grep -qE '^idle: [1-9][0-9]* passed, 0 failed' $(POWER_DIR)/idle_sim.log || { rm -f $@.part; exit 1; }
	mv $@.part $@

# The timer reads the constraints with the derivative's period.
power_run = CORE_PERIOD=909 POWER_THREADS=$(POWER_THREADS) POWER_DB=$(IDLE_DB) POWER_SPEF=$(IDLE_SPEF) POWER_OUT=$(POWER_DIR)/$1 $2 \
	$(PNR) -no_init -exit scripts/idle_power.tcl > $(POWER_DIR)/$1.log 2>&1 \
	|| { grep -E '^FAIL|rror' $(POWER_DIR)/$1.log | head -20; exit 1; }; \
	grep -E '^(PARASITICS|ANNOTATION|POWER|PASS)' $(POWER_DIR)/$1.log

idle-power: $(IDLE_VCD)
	$(call power_run,idle,POWER_VCD=$(IDLE_VCD) POWER_SCOPE=idle_tb/dut)

# The sign-off's activity, through the same script, shows that the idle
# figure is made as the workload figure is.
WORKLOAD_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl

workload-power:
	mkdir -p $(POWER_DIR)
	$(call power_run,workload,POWER_ACTIVITY=$(WORKLOAD_ACTIVITY))
