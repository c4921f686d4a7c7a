# Layout flow

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/czt_recon.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_CONSTRAINTS ?= $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_VIEWS ?= build/views
LAYOUT_VIEW_FILES ?= $(wildcard $(LAYOUT_VIEWS)/*.lib $(LAYOUT_VIEWS)/*.lef)
LAYOUT_HOLD_VIEW_FILES ?= $(wildcard $(LAYOUT_VIEWS)/hold/*.lib)
LAYOUT_PLACED_DEF := $(LAYOUT_DIR)/3_place.def
LAYOUT_ROUTED_NETLIST := $(LAYOUT_DIR)/5_route.v
LAYOUT_FINAL_NETLIST := $(LAYOUT_DIR)/6_eco.v
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Run one stage of the flow in the layout tool
layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_VIEWS=$(LAYOUT_VIEWS)
define layout_stage
mkdir -p $(LAYOUT_DIR)/logs
$(layout_env) $(LAYOUT_CMD) flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/logs/$(1).log
endef

.PHONY: floorplan place cts route eco gds layout_check layout_pictures clock_report timing_report layout_picture power_sources congestion_map

floorplan: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.def
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_PLACED_DEF) $(LAYOUT_DIR)/3_place.png $(LAYOUT_DIR)/3_place_congestion.rpt
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def $(LAYOUT_DIR)/5_route.png
eco: $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.def $(LAYOUT_DIR)/6_eco.png
gds: $(LAYOUT_DIR)/czt_recon.gds

# Each stage reads the database of the one before
$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/setup.tcl $(LAYOUT_NETLIST) $(LAYOUT_VIEW_FILES)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl flow/setup.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_CONSTRAINTS)
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl flow/setup.tcl $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,place)

$(LAYOUT_DIR)/4_cts.odb: flow/cts.tcl flow/clock_tree.tcl flow/setup.tcl $(LAYOUT_DIR)/3_place.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_ROUTED_NETLIST) &: flow/route.tcl flow/setup.tcl $(LAYOUT_DIR)/4_cts.odb
	$(call layout_stage,route)

# Repair slew, load and timing on the extracted routes, and reroute what changed
# Only this stage reads the SRAM hold views, so a change to them leaves the earlier stages valid.
$(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.def $(LAYOUT_FINAL_NETLIST) &: flow/eco.tcl flow/setup.tcl \
  flow/respin_drivers.tcl eco/b1_edits.py $(LAYOUT_DIR)/5_route.odb $(LAYOUT_HOLD_VIEW_FILES)
	$(call layout_stage,eco)

# Congestion at placement, from a global route that is not kept
$(LAYOUT_DIR)/3_place_congestion.rpt: flow/congestion.tcl flow/setup.tcl $(LAYOUT_DIR)/3_place.odb
	$(call layout_stage,congestion)

# Feed points of the supply grid for the sign-off drop
power_sources: $(LAYOUT_DIR)/power_sources.toml

$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/2_pdn.odb flow/power_sources.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) $(LAYOUT_CMD) flow/power_sources.tcl

# DEF for sign-off and pictures
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb flow/export.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_STAGE=$* $(LAYOUT_CMD) flow/export.tcl

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_VIEWS=$(LAYOUT_VIEWS) LAYOUT_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl

# Small picture of the final layout for the README, 5 um a pixel
layout_picture: $(LAYOUT_DIR)/6_eco.def flow/picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_VIEWS=$(LAYOUT_VIEWS) LAYOUT_STAGE=6_eco LAYOUT_PICTURE=$(LAYOUT_DIR)/czt_recon.png \
	  LAYOUT_PICTURE_RESOLUTION=5.0 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

# Map the gcell edges that the last global route of the route stage left over capacity
congestion_map: $(LAYOUT_DIR)/6_eco.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $< $(addprefix --lef ,$(wildcard $(LAYOUT_VIEWS)/*.lef)) \
	  $(if $(wildcard $(LAYOUT_DIR)/5_route_congestion.rpt),--congestion $(LAYOUT_DIR)/5_route_congestion.rpt) \
	  --out $(LAYOUT_DIR)/congestion.png

# Merge the cell and SRAM layouts into the final DEF
$(LAYOUT_DIR)/czt_recon.gds: $(LAYOUT_DIR)/6_eco.def flow/gds.py
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_VIEWS=$(LAYOUT_VIEWS) LAYOUT_STAGE=6_eco $(KLAYOUT) -zz -r flow/gds.py

# Hold the placed design to the floorplan and scan targets
layout_check: $(LAYOUT_PLACED_DEF) $(LAYOUT_DIR)/2_pdn.def
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_VIEWS=$(LAYOUT_VIEWS) LAYOUT_SDC=$(LAYOUT_SDC) \
	  $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py $(LAYOUT_PLACED_DEF) $(LAYOUT_DIR)/2_pdn.def

# Report the clock tree at each corner, one corner a session
CLOCK_STAGE ?= 4_cts
clock_report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	for corner in slow fast; do \
	  $(layout_env) LAYOUT_STAGE=$(CLOCK_STAGE) LAYOUT_CORNER=$$corner $(LAYOUT_CMD) flow/clock_report.tcl \
	    2>&1 | tee $(LAYOUT_DIR)/logs/clock_report_$(CLOCK_STAGE)_$$corner.log; \
	done

# Extract the final layout and time it, one corner a session
TIMING_STAGE ?= 6_eco
timing_report: $(LAYOUT_DIR)/$(TIMING_STAGE).odb
	for corner in slow fast; do \
	  $(layout_env) LAYOUT_STAGE=$(TIMING_STAGE) LAYOUT_CORNER=$$corner $(LAYOUT_CMD) flow/timing_report.tcl \
	    2>&1 | tee $(LAYOUT_DIR)/logs/timing_report_$(TIMING_STAGE)_$$corner.log; \
	done

# Check that SRAM read data holds until its capture edge, one corner a session
SRAM_CAPTURE_STAGE ?= 6_eco
.PHONY: sram_capture
sram_capture: $(LAYOUT_DIR)/$(SRAM_CAPTURE_STAGE).odb
	mkdir -p $(LAYOUT_DIR)/logs
	status=0; \
	for corner in slow typical fast; do \
	  rm -f $(LAYOUT_DIR)/sram_capture_$$corner.rpt; \
	  $(layout_env) LAYOUT_STAGE=$(SRAM_CAPTURE_STAGE) LAYOUT_CORNER=$$corner $(LAYOUT_CMD) flow/sram_capture.tcl \
	    2>&1 | tee $(LAYOUT_DIR)/logs/sram_capture_$(SRAM_CAPTURE_STAGE)_$$corner.log || status=1; \
	done; \
	exit $$status
