# ==============================================================================
# eco.mk
# tsu_tile repair runs on the global routes (flow/common/eco.tcl)
# ==============================================================================

# Four runs between global and detailed routing, each in a session of its
# own, so that the one detailed route of the route stage takes all of them.
# Each reads the estimates of the global routes and the sequential views with
# unconditional clock gate arcs, as sign-off times them
# (flow/common/open_gates.tcl), and stops before repair where a hold miss is
# beyond 150 ps, which no repair here should take on.
TILE_GRT_COMMON = ECO_OPEN_GATES=1 ECO_HOLD_LIMIT=150 ECO_PARASITICS=global_routing ECO_ROUTE=0

# First run, functional constraints at both corners: clock sinks over 50 ps
# of slew at the slow corner move to a copy of their leaf buffer (the limit
# is 60 ps at the typical corner), then slew, capacitance, setup and hold
# repair.
# - ECO_BLOCK_SLEW: a partition output net with a load over 224 ps gets a
#   buffer at the pin, since repair_design leaves nets from a hardened block
#   alone.
# - ECO_NET_SLEW: a net from a cell whose worst load reads over 224 ps gives
#   its slower half of loads to a new buffer.
# Both are 70% of the 320 ps limit, as SLEW_MARGIN is for repair_design
# (config.mk).
# The edits and the repair run in sessions of their own (eco.tcl, EST-0104).
TILE_GRT_EDITS = $(TILE_GRT_COMMON) ECO_INPUT=5_1_1_grt_base.odb ECO_OUTPUT=5_1_2_eco_edits.odb \
                 ECO_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc \
                 ECO_CLOCK_SLEW=50 ECO_BLOCK_SLEW=224 ECO_NET_SLEW=224 ECO_REPAIR=0

TILE_GRT_FUNC = $(TILE_GRT_COMMON) ECO_INPUT=5_1_2_eco_edits.odb ECO_OUTPUT=5_1_3_eco_func.odb \
                ECO_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc \
                ECO_REPAIR_DESIGN=1 SETUP_SLACK_MARGIN=10

# Second and third runs, shift constraints, hold repair alone, since the flow
# repairs with the functional constraints only. One corner a session: with two
# corners in one session the gate clocks' latency mixed them (a fast launch
# against a slow capture read -166.8 ps of hold where the slow corner alone
# has -54.6 ps).
TILE_GRT_SHIFT_FAST = $(TILE_GRT_COMMON) CORNERS=fast ECO_INPUT=5_1_3_eco_func.odb ECO_OUTPUT=5_1_4_eco_shift_fast.odb \
                      ECO_SDC=$(PROJECT)/constraints/tsu_tile.shift.sdc ECO_HOLD_ONLY=1

TILE_GRT_SHIFT = $(TILE_GRT_COMMON) CORNERS=slow ECO_INPUT=5_1_4_eco_shift_fast.odb ECO_OUTPUT=5_1_5_eco.odb \
                 ECO_SDC=$(PROJECT)/constraints/tsu_tile.shift.sdc ECO_HOLD_ONLY=1
