# ==============================================================================
# Makefile: Papeete-TSU build, check and hand-off targets
# ==============================================================================

SHELL     := /bin/bash
export TMPDIR := /tmp
PROJECT   := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow

include flow/tsu_port/flow.mk
include flow/tsu_tile/flow.mk
-include scripts/checks.mk

.PHONY: all ci bench signoff stamps handoff check-handoff check-floorplan-port check-floorplan-tile \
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

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Both levels' views from their final databases under build/handoff, with a
# manifest, and the read-back of every view.
handoff: tsu_port-handoff tsu_tile-handoff
	python3 scripts/handoff_manifest.py build/handoff

check-handoff:
	scripts/handoff_check.sh

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates:
# outputs of unchanged stages are made newer than a fresh checkout.
stamps:
	python3 scripts/stage_stamp.py tsu_port
	python3 scripts/stage_stamp.py tsu_tile

tsu_port-synth tsu_port-floorplan tsu_port-place tsu_port-ci-place tsu_port-cts \
tsu_port-grt tsu_port-route tsu_port-finish: | tsu_port-stamp
tsu_tile-synth tsu_tile-floorplan tsu_tile-place tsu_tile-cts tsu_tile-grt tsu_tile-route \
tsu_tile-finish: | tsu_tile-stamp

.PHONY: tsu_port-stamp tsu_tile-stamp
tsu_port-stamp:
	python3 scripts/stage_stamp.py tsu_port
tsu_tile-stamp:
	python3 scripts/stage_stamp.py tsu_tile

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------
# Every level from its sources to GDS, the partition's views for the tile and
# the hand-off views of both levels, with sign-off of both levels, the
# project's own checks and the reset simulation, each into its own log under
# build/signoff (printed at the end). The partition's sign-off runs beside
# the tile's flow, once the partition's views are written. The tile's
# sign-off reads the partition's report (build/signoff/tsu_port/report.json:
# power, ir, levels), so it waits for it. Each part runs even when another
# fails, and the target fails if any did.
SIGNOFF_JOBS ?= 10
SIGNOFF_PORT_JOBS ?= 3
CHECK_JOBS ?= 4
# --release applies the release bars (nothing may be open) at both levels;
# --record would write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?= --release

# Each stage's start and end go to build/signoff/stages.log.
PORT_STAGES = tsu_port-synth tsu_port-floorplan tsu_port-place tsu_port-cts tsu_port-grt \
              tsu_port-route tsu_port-finish tsu_tile-views
TILE_STAGES = tsu_tile-synth tsu_tile-floorplan tsu_tile-place tsu_tile-cts tsu_tile-grt \
              tsu_tile-route tsu_tile-finish handoff

signoff:
	mkdir -p build/signoff
	rm -f build/signoff/stages.log
	stage() { \
	  echo "$$(date -u '+%F %T') start $$1" >> build/signoff/stages.log; \
	  "$${@:2}" > build/signoff/stage_$$1.log 2>&1; rc=$$?; \
	  echo "$$(date -u '+%F %T') end $$1 (exit $$rc)" >> build/signoff/stages.log; \
	  return $$rc; \
	}; \
	for name in $(PORT_STAGES); do stage $$name $(MAKE) $$name PORT_STAGE=6_final || exit 1; done; \
	status=0; \
	stage sign-off-tsu_port signoff run signoff/tsu_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/tsu_port & port=$$!; \
	for name in $(TILE_STAGES); do stage $$name $(MAKE) $$name PORT_STAGE=6_final || { wait $$port; exit 1; }; done; \
	stage reset-simulation scripts/reset_xcheck.sh & xcheck=$$!; \
	stage own-checks $(MAKE) -k -j $(CHECK_JOBS) check-floorplan-port check-floorplan-tile check-slvt \
	  check-scan-shift check-trunk check-flat-timing check-clocked check-handoff & checks=$$!; \
	wait $$port || status=1; \
	stage sign-off-tsu_tile signoff run signoff/tsu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/tsu_tile || status=1; \
	wait $$xcheck || status=1; \
	wait $$checks || status=1; \
	for log in sign-off-tsu_port sign-off-tsu_tile reset-simulation own-checks; do \
	  echo "==== build/signoff/stage_$$log.log"; cat build/signoff/stage_$$log.log; \
	done; \
	echo "==== build/signoff/stages.log"; cat build/signoff/stages.log; \
	exit $$status
