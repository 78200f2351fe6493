# ==============================================================================
# flow.mk: tsu_port flow stages
# ==============================================================================

PORT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(PORT_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(PROJECT)/build/tsu_port
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PORT_FLOW)/config.mk \
       WORK_HOME=$(BUILD) \
       RESULTS_DIR=$(BUILD)/results \
       LOG_DIR=$(BUILD)/logs \
       REPORTS_DIR=$(BUILD)/reports \
       OBJECTS_DIR=$(BUILD)/objects \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD   = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: tsu_port-synth tsu_port-outline tsu_port-floorplan tsu_port-place \
        tsu_port-ci-place tsu_port-early tsu_port-timing tsu_port-picture tsu_port-clean

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
tsu_port-synth:
	$(ORFS) synth

tsu_port-outline: tsu_port-synth
	$(ORFS) run RUN_SCRIPT=$(PORT_FLOW)/outline.tcl RUN_LOG_NAME_STEM=outline

tsu_port-floorplan:
	$(ORFS) floorplan

tsu_port-place:
	$(ORFS) place

# CI: the flow through global placement, which stops on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply.
tsu_port-ci-place:
	$(ORFS) 3_3_place_gp

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
# Sign-off's early checks (constraints and taps) on the placed database.
tsu_port-early:
	cd $(PROJECT) && signoff run signoff/tsu_port.toml --early $(BUILD)/results/3_place.odb

# Slow-corner timing of the placed database in both modes.
TIMING_DB ?= 3_place.odb

tsu_port-timing:
	$(ORFS) run RUN_SCRIPT=$(PORT_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=timing_func \
	  TIMING_DB=$(TIMING_DB) TIMING_SDC=$(PROJECT)/constraints/tsu_port.func.sdc
	$(ORFS) run RUN_SCRIPT=$(PORT_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=timing_shift \
	  TIMING_DB=$(TIMING_DB) TIMING_SDC=$(PROJECT)/constraints/tsu_port.shift.sdc

PICTURE_DB ?= 3_place.odb

tsu_port-picture:
	RESULTS_DIR=$(BUILD)/results PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD)/reports/picture.boxes \
	  COMMON_FLOW=$(PROJECT)/flow/common SCAN_DOMAINS='rx:rx_clk tx:tx_clk core:core_clk,core_gclk' \
	  $(OPENROAD) $(PORT_FLOW)/picture.tcl
	$(PYTHON_EXE) $(PORT_FLOW)/picture.py $(BUILD)/reports/picture.boxes \
	  $(BUILD)/reports/$(basename $(PICTURE_DB)).png

tsu_port-clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/scan_chains.txt
