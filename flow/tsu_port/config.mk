# ==============================================================================
# config.mk: tsu_port flow settings for ASAP7
# ==============================================================================

PORT_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT     := $(abspath $(PORT_FLOW)/../..)
COMMON_FLOW := $(PROJECT)/flow/common

export DESIGN_NAME = tsu_port
export PLATFORM    = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
PORT_RTL_DIR ?= $(PROJECT)/rtl
PORT_MODULES ?= tsu_port tsu_tap tsu_tod_counter tsu_capture tsu_parser tsu_result \
                tsu_cdc_fifo tsu_sync tsu_reset_sync tsu_clock_gate
HEADER_BYTES ?= 96

export PORT_FUNC_SDC ?= $(PROJECT)/constraints/tsu_port.func.sdc

export VERILOG_FILES      = $(wildcard $(foreach module,$(PORT_MODULES),$(PORT_RTL_DIR)/$(module).sv))
export VERILOG_TOP_PARAMS = HEADER_BYTES $(HEADER_BYTES)
export SDC_FILE           = $(PORT_FUNC_SDC)
export GATE_SDC_FILES     = $(PORT_FUNC_SDC) $(PROJECT)/constraints/tsu_port.shift.sdc
export COMMON_FLOW

# The flow times scan_en free, so that shift paths get hold repair; sign-off holds it per mode.
export TSU_SCAN_EN_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT first: flops and clock buffers come from the first Vt.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
# Read only by the views of the typical corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export DFF_LIB_FILE      = $(firstword $(WC_NLDM_DFF_LIB_FILE))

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
# Outline from flow/tsu_port/outline.tcl on the synthesized netlist (58% on the scan netlist, 1.2:1).
PORT_DIE_AREA  ?= 0 0 103.248 86.400
PORT_CORE_AREA ?= 1.296 1.080 101.952 85.320
export DIE_AREA  = $(PORT_DIE_AREA)
export CORE_AREA = $(PORT_CORE_AREA)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export FOOTPRINT_TCL      = $(PORT_FLOW)/pins.tcl
export PDN_TCL            = $(PORT_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PORT_FLOW)/post_floorplan.tcl

# ------------------------------------------------------------------------------
# Scan (flow/common/scan.tcl)
# ------------------------------------------------------------------------------
# Domains name the clock ports whose flops share chains. Flops fed straight
# from an asynchronous port or another domain, and the stages behind them,
# are synchronizers and stay out of the chains.
SCAN_INDICES = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

export SCAN_DOMAINS     = rx:rx_clk tx:tx_clk core:core_clk,core_gclk
export SCAN_ASYNC_PORTS = cfg_* tod_* rx_rst_n tx_rst_n core_rst_n scan_en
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
export GPL_ROUTABILITY_DRIVEN = 1
# Above the 59% that the scan netlist and taps fill, leaving room for repair buffers.
export PLACE_DENSITY          = 0.66
export POST_GLOBAL_PLACE_TCL  = $(PORT_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PORT_FLOW)/post_detail_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Repair waits for POST_CTS_TCL, which reads the SDC again on the built tree.
export PRE_CTS_TCL            = $(PORT_FLOW)/pre_cts.tcl
# pre_cts.tcl adds -clk_nets, the port clocks' gate and branch nets.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PORT_FLOW)/post_cts.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The hold margin covers what sign-off's extraction loses against the flow's
# last estimate before routing (at most 10.0 ps, scan inputs) and what flat
# timing at the tile loses against the partition alone (at most 2.7 ps, same
# domain), measured on release 1.0 (runs/hold_margin_1.0.txt).
export HOLD_SLACK_MARGIN  = 11
export SETUP_SLACK_MARGIN = 0

# Slew is repaired against estimates, and extraction reads long fanout nets
# slower, so repair_design leaves a margin below the Liberty limit of 320 ps.
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# The project's own reports (flow.mk) time each mode and corner, so the stock
# per-stage metrics are left out.
export SKIP_REPORT_METRICS = 1
