# ==============================================================================
# trim.mk
# tsu_tile cell swaps on the routed database (trim.tcl, trim_flat.tcl)
# ==============================================================================

# Sessions in order, each reading the database of the one before:
# - extract: parasitics and netlist of the routed tile
# - flat latency inside the partitions (trim_flat.tcl, in sta)
# - skew: slow corner, functional mode; the worst setup paths' data cells
#   take faster flavours while setup is below 20 ps (at most 40), then the
#   core clock's buffers and gates below the taps other flavours (at most
#   150), then drivers with a pin over 300 ps of slew faster ones
# - checks at the other corners and in shift mode: a swap goes back where
#   hold or setup falls below 5 ps, or below where it stood before the trim
# TRIM_FLOOR is the setup and hold floor in ps, TRIM_SWAP_LIST the swaps so
# far (instance, old and new master, kind, reason), which each session reads
# and writes again.
TILE_TRIM_COMMON = TRIM_FLOOR=5 TRIM_SWAP_LIST=$(TILE_BUILD)/objects/trim_swaps.txt

TILE_TRIM_EXTRACT = $(TILE_TRIM_COMMON) TRIM_STEP=extract TRIM_INPUT=5_3_fillcell.odb \
                    TRIM_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc

TILE_TRIM_CALIBRATION = $(TILE_BUILD)/objects/trim_calibration.txt

TILE_TRIM_SKEW = $(TILE_TRIM_COMMON) CORNERS=slow TRIM_STEP=skew \
                 TRIM_INPUT=5_3_fillcell.odb TRIM_OUTPUT=5_5_1_trim_skew.odb \
                 TRIM_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc \
                 TRIM_CALIBRATION=$(TILE_TRIM_CALIBRATION) \
                 TRIM_SWAPS=150 TRIM_SETUP=20 TRIM_SETUP_SWAPS=40 TRIM_SLEW=300

TILE_TRIM_FUNC_FAST = $(TILE_TRIM_COMMON) CORNERS=fast TRIM_STEP=check \
                      TRIM_INPUT=5_5_1_trim_skew.odb TRIM_OUTPUT=5_5_2_trim_func_fast.odb \
                      TRIM_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc

TILE_TRIM_SHIFT_SLOW = $(TILE_TRIM_COMMON) CORNERS=slow TRIM_STEP=check \
                       TRIM_INPUT=5_5_2_trim_func_fast.odb TRIM_OUTPUT=5_5_3_trim_shift_slow.odb \
                       TRIM_SDC=$(PROJECT)/constraints/tsu_tile.shift.sdc

TILE_TRIM_SHIFT_FAST = $(TILE_TRIM_COMMON) CORNERS=fast TRIM_STEP=check \
                       TRIM_INPUT=5_5_3_trim_shift_slow.odb TRIM_OUTPUT=5_5_trim.odb \
                       TRIM_SDC=$(PROJECT)/constraints/tsu_tile.shift.sdc

# Flat latency inside the partitions, from the partition's final database
TILE_TRIM_FLAT = TILE_NETLIST=$(TILE_BUILD)/objects/trim.v PORT_NETLIST=$(TILE_BUILD)/objects/trim_port.v \
                 TILE_SPEF=$(TILE_BUILD)/objects/trim.spef PORT_SPEF=$(PORT_BUILD)/results/6_final.spef \
                 FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc \
                 FLAT_WORK=$(TILE_BUILD)/objects FLOW_HOME=$(FLOW_HOME) \
                 TRIM_CALIBRATION=$(TILE_TRIM_CALIBRATION)
