# ==============================================================================
# eco.mk
# tsu_tile ECO settings on the routed database (flow/common/eco.tcl)
# ==============================================================================

# All runs read the sequential views with unconditional clock gate arcs, as
# sign-off times them (flow/common/open_gates.tcl), and stop before repair
# where a hold miss is beyond 150 ps, which no ECO should repair.
TILE_ECO_COMMON = ECO_OPEN_GATES=1 ECO_HOLD_LIMIT=150

# First run, functional constraints: clock sinks over 50 ps of slew at the
# slow corner move to a copy of their leaf buffer (the limit is 60 ps at the
# typical corner), the steps of eco_steps.txt (core clock
# balance, and the inputs that it moves), then slew, capacitance,
# setup and hold repair. The database keeps global routes for the touched
# nets.
# - ECO_BLOCK_SLEW: a partition output net with a load over 288 ps (the
#   320 ps limit less the 10% slew margin) gets a buffer at the pin.
# - ECO_NET_SLEW: a net from a cell whose worst load reads over 272 ps
#   (85% of the 320 ps limit) gives its slower half of loads to a new buffer,
#   since the whole-design reroute of the third run changes each wire: one
#   net rose from 309.8 to 332.5 ps at the fast corner in that reroute.
# - SETUP_SLACK_MARGIN 10 ps: the run reads the input and output budgets
#   against the register at the mean clock arrival of the tree before the
#   steps, which move the mean by about 5 ps, and it sees the changed clock
#   nets without parasitics.
TILE_ECO_FUNC = $(TILE_ECO_COMMON) ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_func.odb \
                ECO_SDC=$(PROJECT)/constraints/tsu_tile.func.sdc \
                ECO_CLOCK_SLEW=50 ECO_STEPS=$(TILE_FLOW)/eco_steps.txt \
                ECO_REPAIR_DESIGN=1 ECO_BLOCK_SLEW=288 ECO_NET_SLEW=272 SETUP_SLACK_MARGIN=10 ECO_ROUTE=0

# Second run, shift constraints at the fast corner alone: hold repair, no
# route. The balance steps move clock groups by about 9 ps at FF, so shift
# hold between them is repaired at FF as well as at SS.
TILE_ECO_SHIFT_FAST = $(TILE_ECO_COMMON) CORNERS=fast ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_4_eco_shift_fast.odb \
                      ECO_SDC=$(PROJECT)/constraints/tsu_tile.shift.sdc \
                      ECO_HOLD_ONLY=1 ECO_ROUTE=0

# Third run, shift constraints: hold repair alone, since the flow repairs
# with the functional constraints only; then one detailed route for all three
# runs, of the whole design from its global routes (see eco.tcl).
# It loads the slow corner alone: with two corners in one session, the gate
# clocks' latency mixed them (a fast launch against a slow capture read
# -166.8 ps of hold where the slow corner alone has -54.6 ps), and the slow
# corner holds the worst shift hold misses.
TILE_ECO_SHIFT = $(TILE_ECO_COMMON) CORNERS=slow ECO_INPUT=5_4_eco_shift_fast.odb ECO_OUTPUT=5_4_eco.odb \
                 ECO_SDC=$(PROJECT)/constraints/tsu_tile.shift.sdc \
                 ECO_HOLD_ONLY=1 ECO_ROUTE=1 ECO_REROUTE_ALL=1

# Detailed routing threads of the third run
ECO_CORES ?= $(NUM_CORES)
