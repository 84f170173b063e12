THREADS ?= 4
# core clock period in ps that synthesis and layout target: the 1.2 GHz speed
# grade (release 1.3); the constraints read it from the environment
CORE_PERIOD ?= 833
export CORE_PERIOD
ASAP7 := $(FLOW_HOME)/platforms/asap7

# libraries, LVT first
CELL_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
export CELL_LIBS MACRO_LIBS

# synthesis: OUT LANES SDC SOURCES..
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# equivalence: [--scan] NETLIST STAGES WORK LANES SOURCES..
EQUIV := eqcheck
EQUIV_RUN = tools/eqcheck.sh

# place and route, also as OPENROAD_EXE for scripts that expect it
PNR := $(shell command -v laypnr)
export OPENROAD_EXE := $(PNR)

# simulation: FILES.. +PLUSARGS..
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(THREADS) --seed 1

# tool versions, which join the stage hashes
TOOL_VERSIONS = $(shell gatesyn --version; eqcheck --version; laypnr -version; poppy --version 2>&1 | head -1)
