ROUTE_DIR ?= $(PNR_DIR)
ECO_SPEF ?=
ROUTE_ENV = PNR_RESULTS=$(ROUTE_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SETTINGS=$(PNR_SETTINGS) ECO_SPEF=$(ECO_SPEF)
GDS_TOOL ?= klayout

# The routing stages end in final.*, and the layout that leaves the flow is
# the ECO's eco.*.
ROUTED_ODB := $(ROUTE_DIR)/final.odb
FINAL_ODB := $(ROUTE_DIR)/eco.odb
FINAL_DEF := $(ROUTE_DIR)/eco.def
FINAL_NETLIST := $(ROUTE_DIR)/eco.v
FINAL_GDS := $(ROUTE_DIR)/eco.gds
FINAL_PICTURE := $(ROUTE_DIR)/eco.png
LANE_PICTURE := $(ROUTE_DIR)/eco_lane.png

GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach flavour,L SL R,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The memories have no drawn layout, so their cells stay empty.
GDS_EMPTY := fake.*

.PHONY: route route-picture publish-pictures

route: $(FINAL_GDS) $(FINAL_PICTURE)

route-picture: $(FINAL_PICTURE) $(LANE_PICTURE)

# A separate build folder starts from a copy of the placed database.
ifneq ($(abspath $(ROUTE_DIR)),$(abspath $(PNR_DIR)))
$(ROUTE_DIR)/10_detail_place.odb: $(PNR_DIR)/10_detail_place.odb
	mkdir -p $(@D)
	cp $< $@
	cp $(PNR_DIR)/columns.sites $(@D)/columns.sites
endif

# Each stage is stamped with the hashes of its script, settings, constraints
# and input database, and reruns only when one of them changes.
define route_stage
mkdir -p $(ROUTE_DIR)
$(ROUTE_ENV) $(PNR) -no_init -exit flow/$(1).tcl > $(ROUTE_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(ROUTE_DIR)/$(1).log; exit 1; }
endef

ROUTE_COMMON := flow/settings.tcl $(PNR_SETTINGS) $(PNR_SDC)

$(ROUTE_DIR)/cts.sha: $(ROUTE_DIR)/10_detail_place.odb FORCE
	@$(call stamp,flow/cts.tcl $(ROUTE_COMMON) $< $(ROUTE_DIR)/columns.sites,$(TOOL_VERSIONS))

$(ROUTE_DIR)/11_cts.odb: $(ROUTE_DIR)/cts.sha
	$(call route_stage,cts)

$(ROUTE_DIR)/global_route.sha: $(ROUTE_DIR)/11_cts.odb FORCE
	@$(call stamp,flow/global_route.tcl $(ROUTE_COMMON) $<,$(TOOL_VERSIONS))

$(ROUTE_DIR)/12_global_route.odb: $(ROUTE_DIR)/global_route.sha
	$(call route_stage,global_route)

$(ROUTE_DIR)/detail_route.sha: $(ROUTE_DIR)/12_global_route.odb FORCE
	@$(call stamp,flow/detail_route.tcl $(ROUTE_COMMON) $<,$(TOOL_VERSIONS))

$(ROUTE_DIR)/13_detail_route.odb: $(ROUTE_DIR)/detail_route.sha
	$(call route_stage,detail_route)

$(ROUTE_DIR)/finish.sha: $(ROUTE_DIR)/13_detail_route.odb FORCE
	@$(call stamp,flow/finish.tcl $(ROUTE_COMMON) $<,$(TOOL_VERSIONS))

$(ROUTED_ODB): $(ROUTE_DIR)/finish.sha
	$(call route_stage,finish)

$(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v: $(ROUTED_ODB) ;

# ECO on the extracted wires, or on the SPEF that ECO_SPEF names
$(ROUTE_DIR)/eco.sha: $(ROUTED_ODB) FORCE
	@$(call stamp,flow/eco.tcl $(ROUTE_COMMON) $< $(ROUTE_DIR)/columns.sites $(ECO_SPEF),$(TOOL_VERSIONS))

$(FINAL_ODB): $(ROUTE_DIR)/eco.sha
	$(call route_stage,eco)

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB) ;

# GDS merge in the open layout viewer, with the platform's layer map
$(ROUTE_DIR)/gds.sha: $(FINAL_DEF) FORCE
	@$(call stamp,flow/gds.py $< $(GDS_LEFS) $(GDS_CELLS),$(shell $(GDS_TOOL) -v))

$(FINAL_GDS): $(ROUTE_DIR)/gds.sha
	$(GDS_TOOL) -zz -r flow/gds.py \
		-rd tech=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(FINAL_DEF) \
		-rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
		-rd allow_empty='$(GDS_EMPTY)' -rd out=$@ > $(ROUTE_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/gds.log; exit 1; }

# The placer draws no pictures, so the open tool renders the DEF. Highlights
# and labels work only in its GUI, which Qt keeps off screen.
$(FINAL_PICTURE) $(LANE_PICTURE) &: flow/picture.tcl $(FINAL_DEF)
	PNR_RESULTS=$(ROUTE_DIR) PNR_PICTURE_STAGE=eco QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -gui -no_init -exit flow/picture.tcl > $(ROUTE_DIR)/eco_picture.log 2>&1 \
		|| { tail -20 $(ROUTE_DIR)/eco_picture.log; exit 1; }

# The committed copies are cut to a 64-colour palette, which keeps them small.
PICTURE_PALETTE ?= convert

PUBLISHED_LAYOUT ?= runs/layout.png
PUBLISHED_LANE ?= doc/lane-band.png

publish-pictures: $(FINAL_PICTURE) $(LANE_PICTURE)
	$(PICTURE_PALETTE) $(FINAL_PICTURE) -colors 64 PNG8:$(PUBLISHED_LAYOUT)
	$(PICTURE_PALETTE) $(LANE_PICTURE) -colors 64 PNG8:$(PUBLISHED_LANE)
