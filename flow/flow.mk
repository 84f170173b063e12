PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/csx.v
PNR_SDC ?= constraints/func.sdc
PICTURE_TOOL ?= openroad
# a derivative's settings file, read after flow/settings.tcl
PNR_SETTINGS ?=
PNR_ENV = PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS)

PLACED_DEF := $(PNR_DIR)/10_detail_place.def
DISPLACEMENT := $(PNR_DIR)/displacement.rpt
PLACE_PICTURE := $(PNR_DIR)/10_detail_place.png
FLOOR_CHECK = $(PNR_ENV) $(PNR) -no_init -exit scripts/check_floorplan.tcl

.PHONY: place-report floor-check

# Each stage reads the database of the stage before it and writes its own,
# with a DEF beside it. Its stamp holds the hashes of its script, the
# settings and its input (the netlist and constraints for the floorplan, the
# database before it for the others), and it reruns only when one of them
# changes.
define run_stage
mkdir -p $(PNR_DIR)
$(PNR_ENV) $(PNR) -no_init -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
endef

PLACE_COMMON := flow/settings.tcl $(PNR_SETTINGS)

$(PNR_DIR)/floorplan.sha: $(PNR_NETLIST) $(PNR_SDC) FORCE
	@$(call stamp,flow/floorplan.tcl $(PLACE_COMMON) $(PNR_NETLIST) $(PNR_SDC),$(TOOL_VERSIONS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha
	$(call run_stage,floorplan)

$(PNR_DIR)/pins.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	@$(call stamp,flow/pins.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/pins.sha
	$(call run_stage,pins)

$(PNR_DIR)/macros.sha: $(PNR_DIR)/2_pins.odb FORCE
	@$(call stamp,flow/macros.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/3_macros.odb: $(PNR_DIR)/macros.sha
	$(call run_stage,macros)

$(PNR_DIR)/taps.sha: $(PNR_DIR)/3_macros.odb FORCE
	@$(call stamp,flow/taps.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/4_taps.odb: $(PNR_DIR)/taps.sha
	$(call run_stage,taps)

$(PNR_DIR)/grid.sha: $(PNR_DIR)/4_taps.odb FORCE
	@$(call stamp,flow/grid.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/5_grid.odb: $(PNR_DIR)/grid.sha
	$(call run_stage,grid)

$(PNR_DIR)/scan_swap.sha: $(PNR_DIR)/5_grid.odb FORCE
	@$(call stamp,flow/scan_swap.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/6_scan_swap.odb: $(PNR_DIR)/scan_swap.sha
	$(call run_stage,scan_swap)

$(PNR_DIR)/columns.sha: $(PNR_DIR)/6_scan_swap.odb FORCE
	@$(call stamp,flow/columns.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/7_columns.odb: $(PNR_DIR)/columns.sha
	$(call run_stage,columns)

$(PNR_DIR)/global_place.sha: $(PNR_DIR)/7_columns.odb FORCE
	@$(call stamp,flow/global_place.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/8_global_place.odb: $(PNR_DIR)/global_place.sha
	$(call run_stage,global_place)

$(PNR_DIR)/scan_stitch.sha: $(PNR_DIR)/8_global_place.odb FORCE
	@$(call stamp,flow/scan_stitch.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/9_scan_stitch.odb: $(PNR_DIR)/scan_stitch.sha
	$(call run_stage,scan_stitch)

$(PNR_DIR)/detail_place.sha: $(PNR_DIR)/9_scan_stitch.odb FORCE
	@$(call stamp,flow/detail_place.tcl $(PLACE_COMMON) $<,$(TOOL_VERSIONS))

$(PNR_DIR)/10_detail_place.odb: $(PNR_DIR)/detail_place.sha
	$(call run_stage,detail_place)

$(PLACED_DEF): $(PNR_DIR)/10_detail_place.odb ;

$(DISPLACEMENT): flow/report_displacement.tcl $(PNR_DIR)/10_detail_place.odb
	$(call run_stage,report_displacement)

# The placer draws no pictures, so the open tool renders the DEF in its GUI,
# off screen. The lane band comes out beside it as 10_detail_place_lane.png.
$(PLACE_PICTURE): flow/picture.tcl $(PLACED_DEF)
	$(PNR_ENV) PNR_PICTURE_STAGE=10_detail_place QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -gui -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# placed cell area and density of the lane band, the channel and the east strip
BANDS := $(PNR_DIR)/bands.rpt

$(BANDS): flow/report_bands.tcl flow/settings.tcl $(PNR_SETTINGS) $(PLACED_DEF)
	$(PNR_ENV) BANDS_DEF=$(PLACED_DEF) BANDS_REPORT=$@ $(PNR) -no_init -exit flow/report_bands.tcl \
		> $(PNR_DIR)/report_bands.log 2>&1 || { tail -20 $(PNR_DIR)/report_bands.log; exit 1; }

place-report: $(DISPLACEMENT) $(PLACE_PICTURE) $(BANDS)

floor-check: $(PLACED_DEF) $(DISPLACEMENT)
	$(FLOOR_CHECK)
