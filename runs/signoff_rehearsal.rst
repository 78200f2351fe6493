.. ====================================================================
.. signoff_rehearsal.rst
.. One make signoff from an empty build, stopped at the tile's route
.. ====================================================================

``make signoff`` From an Empty Build, Stopped at the Tile's Route
==================================================================

``make signoff`` ran as one command in a fresh clone of commit befb8f5, with
``build/`` linked to an empty folder. It ran the partition's flow and views,
the partition's sign-off beside the tile's flow, and the tile's stages up to
global routing and its four repair runs. During the tile's detailed route,
a kill meant for a make of another build matched this run's make as well
(the same command line) and stopped it, 166 minutes after the start. The
tile's detailed route, trim stage, final stage, hand-off views, sign-off and
the own checks were not run. The commit carries the former trim stage, so
the run could not have closed the core_clk skew. Another build's sign-off
and checks ran on the machine at the same time.

Stage times
-----------

The following table gives the wall-clock time of each stage, from
``build/signoff/stages.log``.

==============================  ==========  ===========================================
Stage                           Time        Note
==============================  ==========  ===========================================
partition, synthesis            3.6 min
partition, floorplan            2.2 min
partition, placement            8.4 min
partition, clock tree           5.8 min
partition, global route         7.8 min
partition, detailed route       40.9 min
partition, final stage          4.1 min
partition views for the tile    2.4 min
tile, synthesis                 1.8 min
tile, floorplan                 3.8 min
tile, placement                 12.4 min
tile, clock tree                6.4 min
tile, global route and runs     32.1 min
tile, detailed route            98 min      the router alone, after the makes stopped
partition sign-off              65.3 min    beside the tile's stages, ``-j 3``
==============================  ==========  ===========================================

The partition's sign-off gave SIGNOFF PASS with 27 checks (setup +20.0 ps,
hold +7.8 ps, 12.21 mW, 10,594 um2), the same figures as the rebuild.

Repeatability
-------------

The flow logs give a hash of each stage's database. The partition's
detailed route (``5aa2aeb1``), the tile's placement and the tile's clock
tree (``c03bb813``) match the databases built in the working folder, the
clock tree by a run made for this comparison. The tile's global route
differs (``02c6d983`` here, ``5d7ec8a1`` in the working folder, twice),
while the four repair runs on it read the same worst setup and hold slack
in both builds (for example 5.26 ps and 15.01 ps after the first). The kill
stopped the makes but not the detailed router itself, which went on and
wrote its database after 98 minutes: its hash (``e07d5ab0``) and its
violation counts (12,221 at the first iteration, 0 at the end) equal the
rebuild's detailed route. So a fresh clone of the same flow reproduces the
routed tile, and the difference at global routing does not reach the wires.

The clone was then brought to commit 0593e6c (the trim stage of 24c3537
with comments changed in 3de1df7), its stamps taken over, and the tile's
route stage run on that detailed route. The trim stage took 7 minutes and
kept the same 163 swaps, line for line, as the trim run of ``trim.rst``.
After the final stage, the trunk report passed 29 of 29 with the same
core_clk skew of 97.6 ps and the same worst pair, and flat timing passed 126
of 126. The tile's sign-off of that database (``-j 12``, 60 minutes) gave
SIGNOFF PASS with 29 checks (``lock`` not applicable in the clone), setup
+13.8 ps and hold +5.1 ps, as in ``trim.rst``. The hand-off views were not
written in the clone.
