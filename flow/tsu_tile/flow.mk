# ==============================================================================
# flow.mk
# tsu_tile flow stages
# ==============================================================================

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(TILE_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD ?= $(PROJECT)/build/tsu_tile
NUM_CORES ?= 4

# Partition database that the views are written from, and where they go
PORT_DATABASE ?= $(PROJECT)/build/tsu_port/results/3_place.odb
PORT_SDC      ?= $(basename $(PORT_DATABASE)).sdc
PORT_VIEWS    ?= $(TILE_BUILD)/views

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
            WORK_HOME=$(TILE_BUILD) \
            RESULTS_DIR=$(TILE_BUILD)/results \
            LOG_DIR=$(TILE_BUILD)/logs \
            REPORTS_DIR=$(TILE_BUILD)/reports \
            OBJECTS_DIR=$(TILE_BUILD)/objects \
            NUM_CORES=$(NUM_CORES) \
            PORT_VIEWS=$(PORT_VIEWS) \
            DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: tsu_tile-views tsu_tile-synth tsu_tile-floorplan tsu_tile-place \
        tsu_tile-timing tsu_tile-bumps tsu_tile-picture tsu_tile-clean

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# One session a corner, so that each view has its own corner's delays.
tsu_tile-views:
	mkdir -p $(PORT_VIEWS)
	cd $(PROJECT) && for corner in slow fast; do \
	  PORT_DATABASE=$(PORT_DATABASE) PORT_SDC=$(PORT_SDC) PORT_VIEWS=$(PORT_VIEWS) \
	  VIEW_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TILE_OPENROAD) $(TILE_FLOW)/port_views.tcl \
	    > $(PORT_VIEWS)/port_views_$$corner.log 2>&1 || exit 1; \
	done

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
tsu_tile-synth:
	$(TILE_ORFS) synth
	cp $(TILE_BUILD)/results/1_2_yosys.v $(TILE_BUILD)/synth.v

tsu_tile-floorplan: tsu_tile-synth
	$(TILE_ORFS) floorplan
	cp $(TILE_BUILD)/results/2_floorplan.odb $(TILE_BUILD)/floorplan.odb

tsu_tile-place: tsu_tile-floorplan
	$(TILE_ORFS) place
	cp $(TILE_BUILD)/results/3_place.odb $(TILE_BUILD)/placed.odb
	cp $(TILE_BUILD)/results/3_place.sdc $(TILE_BUILD)/placed.sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
tsu_tile-timing:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/report_timing.tcl

# Bump sources for the static drop analysis, from the power grid
tsu_tile-bumps:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/bumps.tcl

tsu_tile-picture:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/picture.tcl

tsu_tile-clean:
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
