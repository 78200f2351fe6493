# ==============================================================================
# Makefile: Papeete-TSU build, check and hand-off targets
# ==============================================================================

SHELL     := /bin/bash
export TMPDIR := /tmp
PROJECT   := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

include flow/tsu_port/flow.mk
include flow/tsu_tile/flow.mk

.PHONY: all ci bench check-floorplan-port check-floorplan-tile \
        tsu_port-placed-odb tsu_tile-synth-netlist

all: tsu_port-place tsu_tile-place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci:
	scripts/ci.sh

bench:
	signoff run signoff/tsu_tile.toml --only lock,design,bench -j 8 --out build/signoff/tile_bench
	signoff run signoff/tsu_port.toml --only lock,design,bench -j 8 --out build/signoff/port_bench

# ------------------------------------------------------------------------------
# Database paths for scripts
# ------------------------------------------------------------------------------
tsu_port-placed-odb:
	@echo build/tsu_port/results/3_3_place_gp.odb

tsu_tile-synth-netlist:
	@echo build/tsu_tile/synth.v

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
check-floorplan-port:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --level tsu_port --odb build/tsu_port/results/3_3_place_gp.odb

check-floorplan-tile:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --level tsu_tile --odb build/tsu_tile/placed.odb
