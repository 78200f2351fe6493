# ==============================================================================
# flow.mk: tsu_port flow stages
# ==============================================================================

PORT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(PORT_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(PROJECT)/build/tsu_port

# Threads of every stage, pinned, since detailed routing depends on the count
PORT_THREADS := 12

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PORT_FLOW)/config.mk \
       WORK_HOME=$(BUILD) \
       RESULTS_DIR=$(BUILD)/results \
       LOG_DIR=$(BUILD)/logs \
       REPORTS_DIR=$(BUILD)/reports \
       OBJECTS_DIR=$(BUILD)/objects \
       NUM_CORES=$(PORT_THREADS) \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD   = openroad -no_init -no_splash -threads $(PORT_THREADS) -exit
PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: tsu_port-synth tsu_port-outline tsu_port-floorplan tsu_port-place \
        tsu_port-cts tsu_port-grt tsu_port-route tsu_port-finish tsu_port-eco \
        tsu_port-handoff tsu_port-ci-place tsu_port-early tsu_port-timing \
        tsu_port-report tsu_port-picture tsu_port-clean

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

tsu_port-cts:
	$(ORFS) cts

# Global route, then hold repair in shift mode on its routes (flow/common/eco.tcl),
# one corner a session, since the flow repairs with the functional
# constraints only. In shift the gated flops take their gates' generated
# clocks, so the mean arrival that the tap inputs count from covers the
# ungated flops alone and lies about 15 ps earlier than in func. The runs
# read the sequential views with unconditional clock gate arcs, as sign-off
# times them (flow/common/open_gates.tcl): with the kit's views a gate whose
# test enable is held at 1 passes no edge, and its generated clock starts
# with no latency (130 ps early at the FIFO entries). The result becomes
# 5_1_grt.odb, which the route stage reads.
PORT_GRT_SHIFT = ECO_HOLD_ONLY=1 ECO_HOLD_LIMIT=150 ECO_PARASITICS=global_routing ECO_ROUTE=0 \
                 ECO_OPEN_GATES=1 ECO_SDC=$(PROJECT)/constraints/tsu_port.shift.sdc

# The shift runs time their buffers at 200 MHz, and some sit on the
# functional read path from rx_tag_ready to the FIFO read data, which then
# missed setup by 18.8 ps at sign-off. A last functional run repairs setup
# with 20 ps of margin for the loss to the routed extraction and hold with
# the stage's margin, at both corners, since its resizing speeds up the same
# paths from rx_tag_ready, whose minimum delay the partition pads. It removes
# no buffer, so the shift hold buffers stay.
PORT_GRT_FUNC = ECO_PARASITICS=global_routing ECO_ROUTE=0 SETUP_SLACK_MARGIN=20 \
                SKIP_BUFFER_REMOVAL=1 ECO_SDC=$(PROJECT)/constraints/tsu_port.func.sdc

tsu_port-grt:
	$(ORFS) grt
	if [ ! -f $(BUILD)/results/5_1_4_eco_func.odb ]; then \
	  [ -f $(BUILD)/results/5_1_1_grt_base.odb ] || \
	    cp $(BUILD)/results/5_1_grt.odb $(BUILD)/results/5_1_1_grt_base.odb; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_1_2_eco_shift_fast \
	    $(PORT_GRT_SHIFT) CORNERS=fast ECO_INPUT=5_1_1_grt_base.odb ECO_OUTPUT=5_1_2_eco_shift_fast.odb || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_1_3_eco_shift \
	    $(PORT_GRT_SHIFT) CORNERS=slow ECO_INPUT=5_1_2_eco_shift_fast.odb ECO_OUTPUT=5_1_3_eco_shift.odb || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_1_4_eco_func \
	    $(PORT_GRT_FUNC) ECO_INPUT=5_1_3_eco_shift.odb ECO_OUTPUT=5_1_4_eco_func.odb || exit 1; \
	  cp $(BUILD)/results/5_1_4_eco_func.odb $(BUILD)/results/5_1_grt.odb; \
	fi

# Detailed route and filler cells
tsu_port-route:
	$(ORFS) route

# Final database, extraction, DEF, netlist and GDS
tsu_port-finish:
	$(ORFS) finish

# Setup and hold left after routing, repaired on the routed database. The
# result replaces 5_route.odb, so tsu_port-finish then rebuilds the GDS.
tsu_port-eco:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SDC=$(PROJECT)/constraints/tsu_port.func.sdc
	cp $(BUILD)/results/5_route.odb $(BUILD)/results/5_route_before_eco.odb
	cp $(BUILD)/results/5_4_eco.odb $(BUILD)/results/5_route.odb
	$(ORFS) do-finish do-gds

# Hand-off views of the partition: the views that the tile was built and
# signed off with (tsu_tile-views), the netlists, SPEF, GDS and both modes'
# SDC.
HANDOFF ?= $(PROJECT)/build/handoff
PORT_VIEWS ?= $(PROJECT)/build/tsu_tile/views

tsu_port-handoff:
	mkdir -p $(HANDOFF)/tsu_port
	cp $(PORT_VIEWS)/tsu_port.lef $(PORT_VIEWS)/tsu_port_slow.lib $(PORT_VIEWS)/tsu_port_typical.lib \
	  $(PORT_VIEWS)/tsu_port_fast.lib $(HANDOFF)/tsu_port/
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/physical_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_DIR=$(HANDOFF)/tsu_port
	cp $(BUILD)/results/6_final.gds $(HANDOFF)/tsu_port/tsu_port.gds
	cp $(BUILD)/results/6_final.v $(HANDOFF)/tsu_port/tsu_port.v
	cp $(BUILD)/results/6_final.spef $(HANDOFF)/tsu_port/tsu_port.spef
	for mode in func shift; do cp $(PROJECT)/constraints/tsu_port.$$mode.sdc $(HANDOFF)/tsu_port/; done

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

# Both modes at both corners; from 6_final.odb on the extracted SPEF.
REPORT_DB ?= 6_final.odb
REPORT_SPEF = $(if $(filter 6_final.odb,$(REPORT_DB)),$(BUILD)/results/6_final.spef,)

tsu_port-report:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(PORT_FLOW)/report_timing.tcl \
	      RUN_LOG_NAME_STEM=timing_$(basename $(REPORT_DB))_$${mode}_$${corner} \
	      TIMING_DB=$(REPORT_DB) TIMING_CORNER=$$corner TIMING_SPEF=$(REPORT_SPEF) \
	      TIMING_SDC=$(PROJECT)/constraints/tsu_port.$$mode.sdc || exit 1; \
	  done; \
	done

PICTURE_DB ?= 3_place.odb

tsu_port-picture:
	RESULTS_DIR=$(BUILD)/results PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD)/reports/picture.boxes \
	  COMMON_FLOW=$(PROJECT)/flow/common SCAN_DOMAINS='rx:rx_clk tx:tx_clk core:core_clk,core_gclk' \
	  $(OPENROAD) $(PORT_FLOW)/picture.tcl
	$(PYTHON_EXE) $(PORT_FLOW)/picture.py $(BUILD)/reports/picture.boxes \
	  $(BUILD)/reports/$(basename $(PICTURE_DB)).png

tsu_port-clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/scan_chains.txt
