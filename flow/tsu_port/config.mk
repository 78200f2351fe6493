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
HEADER_BYTES ?= 128

export VERILOG_FILES      = $(wildcard $(foreach module,$(PORT_MODULES),$(PORT_RTL_DIR)/$(module).sv))
export VERILOG_TOP_PARAMS = HEADER_BYTES $(HEADER_BYTES)
export SDC_FILE           = $(PROJECT)/constraints/tsu_port.func.sdc

# The flow times scan_en free, so that shift paths get hold repair; sign-off holds it per mode.
export TSU_SCAN_EN_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT first: flops and clock buffers come from the first Vt.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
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
# Outline from flow/tsu_port/outline.tcl on the synthesized netlist (58% on the scan netlist, 1.2:1).
PORT_DIE_AREA  ?= 0 0 108.864 90.720
PORT_CORE_AREA ?= 1.296 1.080 107.568 89.640
export DIE_AREA  = $(PORT_DIE_AREA)
export CORE_AREA = $(PORT_CORE_AREA)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export FOOTPRINT_TCL      = $(PORT_FLOW)/pins.tcl
export PDN_TCL            = $(PORT_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PORT_FLOW)/post_floorplan.tcl

export SCAN_ASYNC_PORTS = cfg_* tod_* rx_rst_n tx_rst_n core_rst_n scan_en
export SCAN_EXCLUDE     =
export SCAN_CHAIN_COUNT = 16
export SCAN_CHAIN_LIMIT = 600
export SCAN_CHAIN_FILE  = $(WORK_HOME)/scan_chains.txt

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.66
export POST_GLOBAL_PLACE_TCL  = $(PORT_FLOW)/post_global_place.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
