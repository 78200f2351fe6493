.. ====================================================================
.. tile_final.rst
.. Routed tile, final stage and sign-off
.. ====================================================================

Routed Tile and Sign-off
========================

This run routed the global route of ``tile_trunk_m6.rst`` (flow of commit
a5c09aa, RTL of commit 4dcb51f) and took it through the final stage, the
tile's own checks and a whole ``signoff run``. The die is 494.64 x 197.1 um
with the core at (1.08, 2.16) to (493.56, 196.56) um. The partitions are the
routed partition of ``port_final.rst``, read by their views in the flow and
by their netlists and SPEF in the project's own flat checks.

Detailed route
--------------

Detailed routing at 13 threads took 1 h 41 min and 28 GB. The violations
fell from 9,390 after the first iteration to 1,690, 1,266, 45, 6 and 6, and
to 0 in the seventh. The flow's final report (extracted parasitics, each
corner read in its own ``read_spef``) gave setup +3.2 ps and hold +6.0 ps
with no failing endpoint, and 34 pins over the slow corner's 320 ps slew
limit, the worst 357.3 ps, on two nets of 75 and 85 loads and their
buffers.

The tile's cells, without fill and taps, number 36,502: 13,618 repair and
hold buffers (the 4,494 tap delay cells among them), 4,651 flops, 15,241
logic gates, 514 clock buffers and 5 clock gates.

The worst setup and hold paths of the sign-off run and the global route's
congestion table are in ``tile_final_excerpts.txt``.

.. image:: tile_final.png
   :width: 90%

Clock tree on the routed tile
-----------------------------

The trunk report (``make check-trunk``: slow corner, flat netlists of the
tile and the four partitions, all parasitics extracted) met every clock
target of the specification on the routed tile. The insertion and skew that
global routing estimated at 601.9 ps and 131.6 ps came out 42 ps and 44 ps
lower once extracted.

==============================  ===========  ===============  ===============
Figure                          Limit        Global route     Routed
==============================  ===========  ===============  ===============
core_clk insertion, max late    595 ps       601.9 ps         559.6 ps
core_clk skew, top and blocks   100 ps       131.6 ps         87.6 ps
gated share                     85%          86.1%            86.1%
port gate enables               met          +404 to +425 ps  +405 to +424 ps
configuration gate enable       met          +14.3 ps         +61.2 ps
rx_clk insertion, skew          350, 80 ps   191.3, 35.9 ps   190.9, 35.9 ps
tx_clk insertion, skew          350, 80 ps   349.8, 32.3 ps   339.2, 32.3 ps
==============================  ===========  ===============  ===============

The report of this run took the skew of the earliest pin's pair alone; the
pair search that replaced it reads 116.0 ps after the ECO
(``tile_eco.rst``), where these regions stand as far apart as here.

The mean late arrival of the regions lies between 521.9 ps (port 2) and
536.2 ps (port 3), and the four partitions' flops between 533.6 and 551.6 ps.
The pair that sets the skew is a free flop of ``tsu_txfifo`` 0 (early) and a
read-side flop of partition 0's receive FIFO (late).

First sign-off run
------------------

The first whole run on this database was stopped after 23 of its checks had
reported, once its faults were clear. Every check of function, equivalence,
structure, placement, parasitics, power and LVS passed, as did setup and hold
in ``func`` at every corner. It failed on:

- ``grid``: 9,008 supply pins on no net. ``global_connect`` passes over
  dont_touch cells (ODB-0383), which the trunk and the tap delay cells are.
  The final stage now ties them before the flow's own ``global_connect``.
- ``ir``: could not run for the same reason.
- ``crossings``: the bus clock's chain (79) ends on ``u_regs.ahb_hresp`` and
  drives ``scan_out[79]``, which the ``func`` SDC times against the core
  clock, and the ``shift`` entry matched nothing, since sign-off searches no
  crossings in a mode that only shifts. The first is now listed with its
  reason and the second removed.
- ``slack`` in ``shift``: chain 79's scan ports were timed against the core
  clock, so the core-to-bus bound of 941 ps applied to a 2.0 ns port budget
  (-1.9 ns), and the outputs of the partitions' receive and transmit chains
  were timed against the core clock's mean arrival of about 525 ps, while
  their own clocks reach no register of the tile and count from the pin
  (hold -130 ps at ``scan_out[6]``). Each scan output is now
  timed against its own chain's clock. The scan inputs 64 to 69 also miss
  hold by up to 55 ps at the first flop of their chains in ``shift``,
  because the flow repairs hold in ``func`` only.
- ``electrical``: the 34 slew misses above.

The final stage was run again with the supply pins tied (4,504 cells), and
the second whole run is recorded below.

Second sign-off run
-------------------

The second whole run (``signoff run signoff/tsu_tile.toml -j 12 --record``,
55 minutes) gave SIGNOFF FAIL: 26 checks passed, ``clocks`` failed, and
``slack`` and ``electrical`` stayed open on the rows of ``signoff/pending``.
The following table gives its figures.

==============================  ================  ==========================
Figure                          Limit             Second run
==============================  ================  ==========================
setup, func, SS / TT / FF       0                 +3.2 / +155.8 / +213.0 ps
hold, func, SS / TT / FF        0                 +3.2 / +5.5 / +3.6 ps
setup, shift, SS                0                 +367.4 ps
hold, shift, SS / TT / FF       0                 -54.6 / -38.0 / -30.7 ps
static drop VDD / VSS           2.5%              1.01% / 1.28%
power (workload, SS)            --                79.1 mW, SRAMs and
                                                  partitions 75.1 mW
clock pin slew, TT              60 ps             130.5 ps, 8 of 4,651 pins
port skew, core_clk, SS         47.05 ps          18.5 ps
router violations, DRC, LVS     0                 0, pass, pass
==============================  ================  ==========================

The crossings check passed 15 of 15, and grid 7 of 7. The six shift hold
misses are the paths from ``scan_in[64]`` to ``scan_in[69]`` of the first
run, and the slew misses
are the 34 pins above. The clock pin slew fault was not on the pending list
when the run started, so the run is FAIL rather than OPEN. The worst pins
hang on one leaf net of the free-flop tree of tap 0
(``clknet_4_7__leaf_core_clk_free_port0_out``), whose five flops and dummy
load spread over 59 um, beyond the tree builder's 30 um cluster diameter.

Own checks on the final databases
---------------------------------

- Scan shift (``make check-scan-shift``): 99 passed, 0 failed. Every one of
  the 16 partition chains and the tile's 80 chains (16 of its own and the
  partitions' 64, through the partition netlists) shifts its marker out at
  the expected edge.
- SLVT share (``make check-slvt``): partition 4.9% (2,231 of 45,363 cells),
  tile 3.3% (1,198 of 36,502).
- Trunk report (``make check-trunk``): 29 passed, 0 failed, as tabled above.
- Flat timing (``make check-flat-timing``, the tile and four partition
  netlists with their SPEF): ``func`` passes at SS, TT and FF, with the worst
  setup +3.2 ps (SS) and the worst hold +0.6 ps (SS, ``tod_load_value`` into
  the master's west register). ``shift`` fails at every corner. The script
  applies the partitions' 941 ps bound between port and core clocks to the
  scan inputs, which the tile times against the core clock (setup -2,264.6
  ps), and the gates' generated clocks start without their trunk latency,
  because OpenSTA passes no edge through an ICG whose test enable is held at
  1 (hold -310.6 ps). Sign-off's own shift timing of the same layout misses
  only the six scan input paths, so these are faults of the script's
  shift setup, listed in ``signoff/pending``.

Not done
--------

The ECO stage (``make tsu_tile-eco``: slew and timing repair, incremental
route) repaired the 32 slew misses and 145 hold endpoints of its own
extraction in a copy of this database, but its detailed route ran for 50
minutes at 4 threads without finishing its first pass over the die and was
stopped, so its result is not part of this run. ``make signoff`` was not run
as one command. Its steps were run one by one as above.
