# ==============================================================================
# config.mk
# tsu_tile flow settings for ASAP7
# ==============================================================================

export TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(TILE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT)/flow/common

export DESIGN_NAME = tsu_tile
export PLATFORM    = asap7

# ------------------------------------------------------------------------------
# Partition and SRAM views
# ------------------------------------------------------------------------------
# The partition's abstract and timing views, one Liberty file per corner,
# written by flow.mk from the partition's database (tsu_tile-views).
PORT_VIEWS    ?= $(PROJECT)/build/tsu_tile/views
export PORT_LEF ?= $(PORT_VIEWS)/tsu_port.lef
export PORT_LIB_SLOW ?= $(PORT_VIEWS)/tsu_port_slow.lib
PORT_LIB_FAST ?= $(PORT_VIEWS)/tsu_port_fast.lib

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PORT_LIB_SLOW)

# The partition's layout joins the tile GDS once the views come from its
# final database. Before that the partition stays an empty cell, like the
# SRAMs, whose kit layout is empty.
PORT_GDS ?= $(PORT_VIEWS)/tsu_port.gds
ifneq ($(wildcard $(PORT_GDS)),)
export ADDITIONAL_GDS  = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|tsu_port
endif

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
# The partitions are hardened apart: synthesis takes tsu_port from its
# Liberty view as a black box, so its RTL is left out here.
export VERILOG_FILES = $(filter-out %/tsu_port.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT)/constraints/tsu_tile.func.sdc

# The flow reads the committed SDC again after the clock tree, and the
# placement gate reads each mode's SDC afresh.
export TILE_SDC       = $(SDC_FILE)
export GATE_SDC_FILES = $(SDC_FILE) $(PROJECT)/constraints/tsu_tile.shift.sdc

# The flow times scan_en free, so that shift paths get hold repair; sign-off
# holds it per mode.
export TSU_SCAN_EN_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT first: flops and clock buffers come from the first Vt.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_LIB_FAST)
export DFF_LIB_FILE   = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 941

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline from the partition's LEF and the tile plan
TILE_PLAN = echo 'source $(TILE_FLOW)/plan.tcl; puts $$plan($(1))' | tclsh
export DIE_AREA  := $(shell $(call TILE_PLAN,die_area))
export CORE_AREA := $(shell $(call TILE_PLAN,core_area))

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export POST_FLOORPLAN_TCL   = $(TILE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(TILE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TILE_FLOW)/pins.tcl
export TAPCELL_TCL          = $(TILE_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL     = $(TILE_FLOW)/clock_sites.tcl
export PDN_TCL              = $(TILE_FLOW)/pdn.tcl

# Rows beside a macro keep 2 um clear of it, and rows shorter than 14 um get
# no tap, so they are removed.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TILE_ROW_MIN      = 14

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The tile's own chains are scan_in[79:64] and scan_out[79:64]; the partitions
# stitch theirs.
SCAN_INDICES = 64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79
export SCAN_DOMAINS     = core:core_clk bus:hclk
export SCAN_ASYNC_PORTS = core_rst_n hresetn scan_en
export SCAN_ASYNC_PINS  = u_port*/tod_rx_ack u_port*/tod_tx_ack
export SCAN_EXCLUDE     =
export SCAN_IN_PORTS    = $(foreach index,$(SCAN_INDICES),scan_in[$(index)])
export SCAN_OUT_PORTS   = $(foreach index,$(SCAN_INDICES),scan_out[$(index)])
export SCAN_CHAIN_LIMIT = 600
export SCAN_CHAIN_FILE  = $(WORK_HOME)/scan_chains.txt
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# trunk.tcl places the core_clk trunk and its taps and adds -clk_nets with the
# tree roots below them. The stock -repair_clock_nets is left out, so that the
# trunk is not buffered again.
# Leaf clusters of at most 16 flops within 30 um keep the leaf wires short,
# which the router lays on the lower layers.
export PRE_CTS_TCL            = $(TILE_FLOW)/trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/post_cts.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Driver outputs on the long nets from the south strip to the partitions read
# up to 34% more slew once routed and extracted than on the estimates of
# their global routes (the worst 1% of the 608 outputs over 150 ps; 357 ps
# against 292 ps at most, slow corner, limit 320 ps), so slew is repaired
# 30% clear.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Clock nets above the leaves route on M4 to M7. Held to M6 and M7, the tree
# nets made long detours there, which the placement estimates did not see.
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW)/pre_global_route.tcl
# The stock repair after global routing is replaced by the repair in
# post_global_route.tcl, after the report of the tree's groups.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/post_global_route.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
# The stock report reads the extracted SPEF once for both corners, so
# final_timing.tcl reads it for each corner and reports again.
export PRE_FINAL_REPORT_TCL  = $(TILE_FLOW)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TILE_FLOW)/final_timing.tcl
