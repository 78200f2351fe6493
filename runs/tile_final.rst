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
  timed against its own chain's clock. Six ``scan_in[64]`` paths into
  ``u_tod_master`` also miss hold by up to 55 ps in ``shift``, because the
  flow repairs hold in ``func`` only.
- ``electrical``: the 34 slew misses above.

The final stage was run again with the supply pins tied, and the second
whole run is recorded below.
