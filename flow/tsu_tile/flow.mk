# ==============================================================================
# flow.mk
# tsu_tile flow stages
# ==============================================================================

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(TILE_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD ?= $(PROJECT)/build/tsu_tile

# Threads of every stage, pinned, since detailed routing depends on the count
TILE_THREADS := 12
TILE_VIEW_THREADS := 4

# Partition stage that the views are written from, and where they go
PORT_BUILD ?= $(PROJECT)/build/tsu_port
PORT_STAGE ?= 3_place
PORT_VIEWS ?= $(TILE_BUILD)/views

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
            WORK_HOME=$(TILE_BUILD) \
            RESULTS_DIR=$(TILE_BUILD)/results \
            LOG_DIR=$(TILE_BUILD)/logs \
            REPORTS_DIR=$(TILE_BUILD)/reports \
            OBJECTS_DIR=$(TILE_BUILD)/objects \
            NUM_CORES=$(TILE_THREADS) \
            PORT_VIEWS=$(PORT_VIEWS) \
            DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tsu_tile-handoff tsu_tile-views tsu_tile-synth tsu_tile-floorplan tsu_tile-place \
        tsu_tile-cts tsu_tile-grt tsu_tile-route tsu_tile-finish \
        tsu_tile-timing tsu_tile-bumps tsu_tile-picture tsu_tile-clean

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# Written with the partition's own flow settings, one session a corner, so
# that each view holds its own corner's delays. Sign-off takes the typical
# view too. Views of the final database bring the partition's GDS along.
tsu_tile-views:
	mkdir -p $(PORT_VIEWS)
	for corner in slow fast typical; do \
	  $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT)/flow/tsu_port/config.mk \
	    WORK_HOME=$(PORT_BUILD) RESULTS_DIR=$(PORT_BUILD)/results NUM_CORES=$(TILE_VIEW_THREADS) \
	    LOG_DIR=$(PORT_VIEWS) REPORTS_DIR=$(PORT_VIEWS) OBJECTS_DIR=$(PORT_VIEWS)/objects \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	    PORT_STAGE=$(PORT_STAGE) PORT_VIEWS=$(PORT_VIEWS) \
	    PORT_SDC=$(PROJECT)/constraints/tsu_port.func.sdc \
	    RUN_LOG_NAME_STEM=port_views_$$corner \
	    run RUN_SCRIPT=$(TILE_FLOW)/port_views.tcl || exit 1; \
	done
	if [ $(PORT_STAGE) = 6_final ]; then \
	  cp $(PORT_BUILD)/results/6_final.gds $(PORT_VIEWS)/tsu_port.gds; \
	else \
	  rm -f $(PORT_VIEWS)/tsu_port.gds; \
	fi

$(PORT_VIEWS)/tsu_port.lef:
	$(MAKE) --no-print-directory -f $(TILE_FLOW)/flow.mk tsu_tile-views

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage runs the earlier ones first where they are out of date, and keeps
# its own database. The views are written first when they are missing.
tsu_tile-synth: $(PORT_VIEWS)/tsu_port.lef
	$(TILE_ORFS) synth
	cp $(TILE_BUILD)/results/1_2_yosys.v $(TILE_BUILD)/synth.v

tsu_tile-floorplan: $(PORT_VIEWS)/tsu_port.lef
	$(TILE_ORFS) floorplan
	cp $(TILE_BUILD)/results/1_2_yosys.v $(TILE_BUILD)/synth.v
	cp $(TILE_BUILD)/results/2_floorplan.odb $(TILE_BUILD)/floorplan.odb

tsu_tile-place: $(PORT_VIEWS)/tsu_port.lef
	$(TILE_ORFS) place
	cp $(TILE_BUILD)/results/1_2_yosys.v $(TILE_BUILD)/synth.v
	cp $(TILE_BUILD)/results/2_floorplan.odb $(TILE_BUILD)/floorplan.odb
	cp $(TILE_BUILD)/results/3_place.odb $(TILE_BUILD)/placed.odb
	cp $(TILE_BUILD)/results/3_place.sdc $(TILE_BUILD)/placed.sdc

# Trunk, trees and tap balancing (trunk.tcl, balance.tcl), then repair
tsu_tile-cts: $(PORT_VIEWS)/tsu_port.lef
	$(TILE_ORFS) cts
	cp $(TILE_BUILD)/results/4_cts.odb $(TILE_BUILD)/cts.odb
	cp $(TILE_BUILD)/results/4_cts.sdc $(TILE_BUILD)/cts.sdc

# Global route, tap balancing on its routes and repair (post_global_route.tcl),
# then the repair runs of eco.mk on the global routes. Their result becomes
# 5_1_grt.odb, which the route stage reads.
include $(TILE_FLOW)/eco.mk

tsu_tile-grt: $(PORT_VIEWS)/tsu_port.lef
	$(TILE_ORFS) grt
	if [ ! -f $(TILE_BUILD)/results/5_1_5_eco.odb ]; then \
	  [ -f $(TILE_BUILD)/results/5_1_1_grt_base.odb ] || \
	    cp $(TILE_BUILD)/results/5_1_grt.odb $(TILE_BUILD)/results/5_1_1_grt_base.odb; \
	  for run in 5_1_2_eco_edits:TILE_GRT_EDITS 5_1_3_eco_func:TILE_GRT_FUNC \
	             5_1_4_eco_shift_fast:TILE_GRT_SHIFT_FAST 5_1_5_eco:TILE_GRT_SHIFT; do \
	    stem=$${run%%:*}; \
	    [ -f $(TILE_BUILD)/results/$$stem.odb ] && continue; \
	    $(MAKE) --no-print-directory -f $(TILE_FLOW)/flow.mk tsu_tile-grt-run GRT_RUN=$${run#*:} GRT_STEM=$$stem || exit 1; \
	  done; \
	  cp $(TILE_BUILD)/results/5_1_5_eco.odb $(TILE_BUILD)/results/5_1_grt.odb; \
	fi
	cp $(TILE_BUILD)/results/5_1_grt.odb $(TILE_BUILD)/grt.odb
	cp $(TILE_BUILD)/results/5_1_grt.sdc $(TILE_BUILD)/grt.sdc

tsu_tile-grt-run:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(GRT_STEM) $($(GRT_RUN))

# Detailed route and filler cells, then the cell swaps of the trim stage
# (trim.mk), which change no wire. Their result replaces 5_route.odb. The
# trim reads the partition's final database for its flat latencies.
include $(TILE_FLOW)/trim.mk

tsu_tile-route: tsu_tile-grt
	$(TILE_ORFS) route
	if [ ! -f $(TILE_BUILD)/results/5_5_trim.odb ]; then \
	  [ $(PORT_STAGE) = 6_final ] || { echo "trim: the partition's final database is needed (PORT_STAGE=6_final)"; exit 1; }; \
	  $(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/trim.tcl RUN_LOG_NAME_STEM=5_5_trim_extract $(TILE_TRIM_EXTRACT) || exit 1; \
	  echo 'read_db $(PORT_BUILD)/results/6_final.odb; write_verilog $(TILE_BUILD)/objects/trim_port.v' \
	    > $(TILE_BUILD)/objects/trim_port.tcl; \
	  openroad -no_init -no_splash -threads 1 -exit $(TILE_BUILD)/objects/trim_port.tcl \
	    > $(TILE_BUILD)/logs/5_5_trim_port_netlist.log 2>&1 || exit 1; \
	  rm -f $(TILE_TRIM_CALIBRATION); \
	  $(TILE_TRIM_FLAT) timeout 3600 sta -no_init -no_splash -exit $(TILE_FLOW)/trim_flat.tcl \
	    > $(TILE_BUILD)/logs/5_5_trim_flat.log 2>&1; \
	  grep -v '^Warning' $(TILE_BUILD)/logs/5_5_trim_flat.log | grep -E '^(trim flat|Error)'; \
	  [ -s $(TILE_TRIM_CALIBRATION) ] || { echo "trim: no flat latencies (logs/5_5_trim_flat.log)"; exit 1; }; \
	  for run in 5_5_1_trim_skew:TILE_TRIM_SKEW 5_5_2_trim_func_fast:TILE_TRIM_FUNC_FAST \
	             5_5_3_trim_shift_slow:TILE_TRIM_SHIFT_SLOW 5_5_trim:TILE_TRIM_SHIFT_FAST; do \
	    $(MAKE) --no-print-directory -f $(TILE_FLOW)/flow.mk tsu_tile-trim-run \
	      TRIM_RUN=$${run#*:} TRIM_STEM=$${run%%:*} || exit 1; \
	  done; \
	fi
	cmp -s $(TILE_BUILD)/results/5_5_trim.odb $(TILE_BUILD)/results/5_route.odb || \
	  cp $(TILE_BUILD)/results/5_5_trim.odb $(TILE_BUILD)/results/5_route.odb
	cp $(TILE_BUILD)/results/5_route.odb $(TILE_BUILD)/routed.odb
	cp $(TILE_BUILD)/results/5_route.sdc $(TILE_BUILD)/routed.sdc

tsu_tile-trim-run:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/trim.tcl RUN_LOG_NAME_STEM=$(TRIM_STEM) $($(TRIM_RUN))

# Final database, extraction, timing per corner, DEF, netlist and GDS
tsu_tile-finish: $(PORT_VIEWS)/tsu_port.lef tsu_tile-route
	$(TILE_ORFS) finish
	cp $(TILE_BUILD)/results/6_final.odb $(TILE_BUILD)/final.odb
	cp $(TILE_BUILD)/results/6_final.gds $(TILE_BUILD)/final.gds

# Hand-off views of the tile for the chip: LEF and Liberty, one corner a
# session, the netlists, SPEF, GDS with the partitions, and both modes' SDC.
HANDOFF ?= $(PROJECT)/build/handoff

tsu_tile-handoff:
	mkdir -p $(HANDOFF)/tsu_tile
	for corner in slow typical fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(PORT_VIEWS)/tsu_port_typical.lib' \
	    HANDOFF_DIR=$(HANDOFF)/tsu_tile HANDOFF_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc || exit 1; \
	done
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/physical_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_DIR=$(HANDOFF)/tsu_tile
	cp $(TILE_BUILD)/results/6_final.gds $(HANDOFF)/tsu_tile/tsu_tile.gds
	cp $(TILE_BUILD)/results/6_final.v $(HANDOFF)/tsu_tile/tsu_tile.v
	cp $(TILE_BUILD)/results/6_final.spef $(HANDOFF)/tsu_tile/tsu_tile.spef
	for mode in func shift; do cp $(PROJECT)/constraints/tsu_tile.$$mode.sdc $(HANDOFF)/tsu_tile/; done

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
tsu_tile-timing:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/report_timing.tcl

# Bump sources for the static drop analysis, from the power grid
tsu_tile-bumps:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/bumps.tcl

# Layout picture, 900 pixels wide for the README and 2400 at full size
TILE_PICTURE_DB ?= 6_final.odb

tsu_tile-picture:
	PICTURE_DB=$(TILE_BUILD)/results/$(TILE_PICTURE_DB) PICTURE_BOXES=$(TILE_BUILD)/reports/picture.boxes \
	  openroad -no_init -no_splash -threads 1 -exit $(TILE_FLOW)/picture.tcl
	$(PYTHON_EXE) $(TILE_FLOW)/picture.py $(TILE_BUILD)/reports/picture.boxes \
	  $(TILE_BUILD)/reports/$(basename $(TILE_PICTURE_DB)).png 900
	$(PYTHON_EXE) $(TILE_FLOW)/picture.py $(TILE_BUILD)/reports/picture.boxes \
	  $(TILE_BUILD)/reports/$(basename $(TILE_PICTURE_DB))_full.png 2400

tsu_tile-clean:
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
