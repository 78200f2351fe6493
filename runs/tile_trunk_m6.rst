.. ====================================================================
.. tile_trunk_m6.rst
.. Tile with the trunk on M6 and M7 and tap hold delay cells
.. ====================================================================

Tile Trunk on M6 and M7, Tap Hold Cells
=======================================

This run took the tile from the RTL of commit 4dcb51f through global route
with the flow of commit a5c09aa, against the partition views of
``port_final.rst``. It answers three faults of ``tile_route.rst``: trunk
stages of 60 to 81 ps, the tap inputs left out of hold repair, and the scan
outputs' bound counting the launch clock latency. Timing before extraction
rests on estimated parasitics and is an estimate.

Trunk layers
------------

At the second global route of ``tile_route.rst`` the trunk stage from port 1
to port 2 took 81 ps at the slow corner, with 128 um of its 126 um span on
M4 (20 ohm/um). The router put every clock net that drives no register on
M4 to M7 and chose freely among them. Held to M6 and M7 together with the
tree nets, the short nets at the gates had detoured. The clock layers are
now M6 and M7, and for global routing only the trunk nets (rule
``core_clk_trunk``) and the port clock trees keep the clock type, so the 459
other core clock tree nets route as signals on M2 to M7
(``pre_global_route.tcl``). The balancing after the tree estimates clock
nets on M6 instead of M5.

On the capture side at the slow corner (flat timing, 0.95 early derate) the
trunk stages from the root to port 3 take 22.8, 35.6, 32.8, 51.3, 48.8 and
63.3 ps, against 22.8, 35.2, 34.8, 51.3, 71.9 and 59.9 ps before, so the far
tap is reached at 254 ps instead of 276 ps. Only the stage that had run on M4
gained. A stage of about 125 um at minimum width on M6 still takes about
50 ps, and most of the drop in insertion below comes from the balancing,
which added less delay at the near taps with the M6 estimate.

Tap inputs
----------

The tap budgets counted from the tile's clock pins, while the tap input
registers are clocked inside the partitions, so the tap inputs missed hold
against the partition views by 52 ps (receive) and 160 ps (transmit, whose
tile tree adds 111 ps) at the fast corner. The budgets now count from the
clock at each partition's ``rx_clk`` or ``tx_clk`` pin, and
``tap_delay.tcl`` puts two or three ``HB4xp67`` delay cells (34 ps each at
the fast corner) in front of every tap pin, in the band above the partition.
The tree stage added 4,494 of them, and hold repair trims the rest. In flat
timing at the fast corner the tap paths then hold with +38 ps (port 0
receive) and +51 ps (port 3 transmit).

Results
-------

The following table compares the trunk report (slow corner, flat netlists,
tile parasitics estimated from global routes, partitions extracted) and the
flow's timing at global route with the run before.

==============================  ===========  ===============  ===============
Figure                          Limit        tile_route.rst   This run
==============================  ===========  ===============  ===============
core_clk insertion, max late    595 ps       664.3 ps         601.9 ps
core_clk skew, top and blocks   100 ps       129.4 ps         131.6 ps
gated share                     85%          86.1%            86.1%
configuration gate enable       met          -1.4 ps          +14.3 ps
port gate enables               met          +383 ps          +404 ps
tx_clk insertion, port 0        350 ps       349.8 ps         349.8 ps
setup WNS / TNS (flow)          0            -156.0 / -741.3  +1.6 / 0
hold WNS (flow)                 0            +11.2, taps out  +7.9
overflow                        0            0                0
==============================  ===========  ===============  ===============

Global route used 11.4% of the routing resources with no overflow. Two
faults remain in the clock tree:

- Partition 3 is the latest region, with a mean late arrival of 594 ps
  against 566 to 572 ps for the other partitions. The balancing after
  global route put four delay cells at tap 3 and measured it at the target
  (middle 558 ps). The cells went in on the trunk net into tap 3, whose
  route was redone after the measurement. That is the likely cause, and it
  was not confirmed.
- The free core clock flops of tap 0 arrive early (earliest 455.9 ps early,
  523.6 ps late), 56 ps ahead of the latest sinks of the same region, and
  set the early end of the skew.

Both call for a balancing step on the routed database that measures the
regions with the partitions' netlists instead of their views, and that can
take delay cells out as well as put them in.
