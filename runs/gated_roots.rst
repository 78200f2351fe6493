.. ====================================================================
.. gated_roots.rst
.. Port clock roots with leaf buffers, tx_clk feed, tile balancing
.. ====================================================================

Gated Partition Clock Roots and Tile Balancing
==============================================

This record covers the partition rebuilt with leaf buffers below its bank
gates (commit 6a35e40), its sign-off run, and the tile's flow on that
partition up to global routing. Timing is at SS with 5% OCV unless a corner
is named.

Partition ``tx_clk`` insertion
------------------------------

With the tile's first placed ``tx_clk`` feed, a buffer beside each
partition's pin, global route estimates put the pins of ports 0 to 3 at
113.2, 95.6, 117.6 and 135.1 ps. Inside the gated partition of the earlier
build the latest ``tx_clk`` flop was clocked 248.7 ps after the pin
(extracted, own input driver), so the far ports would have read about 384 ps
against the 350 ps limit. The clock path to that flop was::

    tx_clk_root/Y (BUFx24)                                   64.9
    u_tx_fifo.g_entry[6].u_gate_entry.u_icg/GCLK (ICGx2)    116.3   (+64.2)
    clkbuf_0_u_tx_fifo.g_entry[6].entry_clk/Y (BUFx24)      148.5   fanout 16
    clkbuf_4_10_0_u_tx_fifo.g_entry[6].entry_clk/Y (BUFx24) 193.9   fanout 10

The tree builder had grown two buffer levels below each gate. The partition
now builds those levels itself (``flow/tsu_port/clock_roots.tcl``): two
roots, one for each half of the gates and branches, the gates sized to
``ICGx5``, branch buffers ``BUFx4f``, and one level of ``BUFx12`` leaves of at
most 32 flops in groups of equal size. A first try with leaves but one root
and ``ICGx2`` gates gave no gain (254.7 ps at placement), because the gate
drove 13 fF of leaves with a 103 ps slew, and k-means groups of up to 61
flops made slow leaves.

The tile's feed is now a balanced pair: a root midway between the pairs of
partitions and one buffer between the pins of each pair, ``BUFx24``
throughout.

=====================================  ==============  ==============
Partition, SS, extracted               before          after
=====================================  ==============  ==============
``tx_clk`` latest flop                 248.7 ps        210.8 ps
``rx_clk`` latest flop                 239.4 ps        213.4 ps
clock buffers, all clocks              904             332
hold buffers                           3,487           1,745
=====================================  ==============  ==============

``rx_tag_ready``
----------------

The tile's first gated repair runs left one hold miss, -38.0 ps at FF at
``u_port3/rx_tag_ready``. The partition's view asked 47.3 ps of hold there
(27.9 ps in release 1.0), and the same wire had 32.5 ps of setup slack at SS,
so the tile's repair inserted 55 buffers without moving it::

    0 | 0 | 0 | 0 | +0.0% | -37.981 | -58.842 | u_port3/rx_tag_ready
    final | 0 | 55 | 0 | +0.0% | -37.981 | -37.981 | u_port3/rx_tag_ready
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Inside the partition the setup path and the hold path of that input end at
different flops, with 204 ps of setup slack at FF. The partition's minimum
input delay for ``rx_tag_ready`` is now 70 ps before its mean clock arrival,
so that the delay goes on the short paths inside. The partition's setup
slack fell from +27.3 to +14.6 ps, on ``rx_tag_ready`` to
``u_rx_fifo.rd_data[70]``.

Partition sign-off
------------------

``signoff run signoff/tsu_port.toml -j 3 --record`` of this build: 27
passed, failed ``record`` only, because its pending row was still listed
(the row is now removed and the figures recorded in ``runs/signoff.csv``).

=================================  ==============  ==============  ==============
Figure                             release 1.0     first gated     this build
=================================  ==============  ==============  ==============
power at the workload (SS)         12.210 mW       5.497 mW        3.647 mW
placed cells                       45,363          35,589          32,542
die area                           10,594 um2      8,921 um2       8,921 um2
setup, worst (SS)                  +20.0 ps        +27.3 ps        +14.6 ps
hold, worst (FF)                   +7.8 ps         +1.2 ps         +5.0 ps
clock slew (TT)                    --              --              50.5 ps
=================================  ==============  ==============  ==============

Tile balancing on the global routes
-----------------------------------

On this partition the tile's tree stage balanced every core clock group to
534.7 ps (placement estimate). Balanced again on the global routes, the
target climbed in four passes and the stage ended far outside the limits::

    balance pass 1: target 630.1 ps, 204 delay cells added
    balance pass 2: target 736.6 ps, 144 delay cells added
    balance pass 3: target 753.0 ps, 74 delay cells added
    balance pass 4: target 753.0 ps, 28 delay cells added
    worst slack max -169.61
    worst slack min 2.16

A measurement of the groups on the global routes before that balancing
(the tree stage's database, global routing alone) gave group middles from
543.8 to 630.1 ps. The latest were bank gates of the configuration stops,
whose chains from the tree stage had come out 30 to 95 ps longer on the
global routes, and the free flops of port 2, spread from 540.6 to 689.9 ps,
because the lost counters' own gates on the free clock sat below two levels
of that tree with two more below them. The balancing can only add delay, so
every other group was brought up to the latest.

The free-clock bank gates now hang on a buffer of their own at each tap
(``core_clk_free_gates_TAP``), each a group of its own, as at the
configuration stops, and the balance log names the group that sets the
target. The chains of the tree stage are not yet taken out before the
balancing on the global routes, and other groups read late there too (the
data gate of ``u_txfifo0`` below port 0's gate at 575.9 to 618.6 ps), so
the 595 ps insertion limit and the 5 ps skew spare stay open. The tile was
not detail-routed in this session.

A first run with the chains removed by odb stopped in the balancing with
``[ERROR EST-0104] inconsistent parasitics state``. The next run removed them
with ``remove_buffers`` by name inside the incremental global routing of the
post-route hook. Its log ends in signal 11 in
``grt::GlobalRouter::removeNet`` below ``rsz::Resizer::removeBuffers``
(``make`` error 2); the stage did not finish, and the database of the stage
before stood in its place.

Bank gates at their banks, leaves below the gates
-------------------------------------------------

Global routing of the tree stage's database with its chains removed before
routing (``remove_buffers`` there ran clean, 327 of 327), then a report of
every group before any balancing, showed the latest groups at 594.5 ps:
configuration bank gates of port 0, hung on the configuration stop of port
1, 100 um away. Global placement had put these gates up to 70 um from their
flops, the stops took them by that site, and the tree stage later moved them
beside their flops. The wire from a stop to a gate took up to 58 ps on signal
layers (``core_clk_config_gates_port2_out``, 142 um wide, 24 gates). Below
each bank gate the tree builder grew a root and clusters of 16 with dummy
loads, 110 to 130 ps from gate pin to flop, and the wrapper's ``ICGx1``
(RVT) of each port gate took 69 ps.

Changes in the tile's tree stage (``trunk.tcl``):

- each bank gate is placed at the centre of the cells it clocks before it
  joins a stop, so it joins the stop nearest its bank (port 0's stop now
  takes 24 gates, port 1's 20);
- each bank gate is an ``ICGx5`` in LVT and drives leaf buffers of at most
  32 flops (``BUFx12``, groups of equal size at their flops' centre), as in
  the partition, with no tree builder below it;
- the five regional gates are ``ICGx5`` in LVT (Liberty at SS: about 40 ps
  for the port gate's load, against 69 ps).

With leaves of up to 32 flops (139 leaves below 105 gates) the tree stage
balanced every group to 487.4 ps (placement estimate; 543.1 ps before these
changes), regions from 472.9 to 503.9 ps, with 327 delay cells. On the
global routes, before balancing, the latest group read 503.3 ps (a
configuration bank gate of port 3), the partition pin of port 3 500.2 ps.

Balancing on the global routes
------------------------------

Three runs balanced the taps again on the global routes, each from the tree
stage's database with its chains removed before global routing:

- as before (measure, add chains, measure): targets 503.3, 572.1, 572.1,
  572.1 ps, regions from 513.5 to 622.2 ps;
- with each pass's cells legalized and the incremental global routing ended
  and restarted before each measurement: targets 503.3, 591.7, 591.7,
  610.1 ps, regions from 559.9 to 715.3 ps;
- a run stopped after the first pass: the latest group then was one of port
  3's configuration words, 606.6 ps on the global routes against 495.0 ps
  before the pass, with one delay cell of 27 ps in front of its gate; the
  same database on placement estimates put that flop at 478.8 ps.

So on the global routes a chain reads far slower than it is estimated when
placed, and the balancing, which only adds delay, runs away. The taps are no
longer balanced on the global routes: the post-route hook reports the groups
and repairs, and the tree stage's chains stay. The stock repair after
global routing is skipped (``SKIP_INCREMENTAL_REPAIR``), since the hook
repairs.

Global routing also keeps the clock layers (M6, M7) for the nets from the
stop buffers to their bank gates and for every other clock net above the
leaves whose pins span 20 um or more; and the leaves below a bank gate span
at most 15 um (302 leaves below 105 gates), since the FIFO storage flops
stand in columns along the SRAMs and one data gate's flops read 60 ps apart
on the global routes with leaves of 25 um.

The run of the latest state (commit of this section) balanced at the tree
stage to 520.3 ps (regions from 502.0 to 537.9 ps, 389 delay cells). On its
global routes the latest groups read 586.8 ps (a free-clock bank gate of port
0) and up to 612.2 ps at one flop of a configuration bank of port 0 (its 32
flops spread over 46 um along the top of the strip). The repair on the global
routes ended at +12.2 ps of setup and +15.0 ps of hold (functional, both
corners) with 577 buffers from repair_design and 353 hold buffers. Whether
the global routes' clock figures hold after detailed routing is decided by
the extracted database of the route stage, not yet read.

Routed tile
-----------

.. image:: tile_leaves.png

The latest state was then detail-routed (``make tsu_tile-route
tsu_tile-finish``, 17:40 to 18:08 UTC, 12 threads), with the trim stage's
cell swaps on the extracted routed database. Read from the stage's log:

- trim, flat core clock over the tile and the partitions' netlists (SS,
  extracted, 5% OCV, no shared-path credit): earliest early 426.4 ps, latest
  late 578.8 ps, skew 152.4 ps before the swaps; after 190 swaps 439.1 to
  554.0 ps, skew 114.9 ps, over the 100 ps limit. Latest
  ``u_regs.g_port[0].tx_latency_q[67]`` (a configuration bank of port 0),
  earliest ``u_tod_master.snapshot_value[23]``;
- partition pins (flat): ``core_gclk`` late 388.1 to 408.8 ps plus 132.7 to
  138.8 ps inside, early 339.4 to 355.0 ps plus 98.1 to 103.4 ps inside;
- trim checks: hold 4.3 ps before the swaps and 4.7 ps with them (func FF),
  setup 23.9 ps after 4 data path swaps (func SS).

The groups on the tile's extracted parasitics (``trim.spef``, SS, no OCV,
the partitions by their views), read by the balancing's own report: group
middles from 500.6 to 541.2 ps, sinks from 489.3 to 554.0 ps. The widest
groups are configuration banks whose 32 flops lie along the top of the
strip next to the partition pins they drive (513.0 to 554.0 ps in one
bank) and the transmit FIFO data gate of port 0 (532.2 to 546.3 ps).

Sign-off checks on this build (``signoff run signoff/tsu_tile.toml
--only ...``, own output folders; not a release run):

=================================  ==============  ==============
Figure                             release 1.0     this build
=================================  ==============  ==============
power at the workload (SS)         79.341 mW       44.012 mW
placed cells, top                  36,445          29,509
placed cells, tile in all          217,897         159,677
tap delay cells                    4,503           4,235
top hold buffers                   3,736           2,738
=================================  ==============  ==============

Placed cells are counted on ``6_final.odb`` without filler, tap and decap
cells (top) plus four times the partition's 32,542. ``slack`` passed (48 of
48 items), as did ``placement``, ``size``, ``parasitics``, ``electrical``
and ``corners``. ``ir`` first failed on a feed point outside the new
outline: the bump list in the sign-off configuration was still that of the
1.0 outline. It is generated again (``make tsu_tile-bumps``), and ``ir`` then passed with
0.91% of drop on VDD and 0.59% on VSS, both at ``u_sram3``.

``clocks`` of the same sign-off run passed (61 of 61 items, 3,171 s): core
clock skew 49.5 ps and latest mean group arrival 506.4 ps at the tile with
the partitions as their views, port skew 17.8 ps, clock slew 42.8 ps. The
shift mode's timing session at SS took most of those 53 minutes.

Trunk report on the routed tile
-------------------------------

``make check-trunk`` on this build (``runs/tile_leaves_trunk.txt``): 73
passed, 10 failed. Passed: core clock insertion 554.0 ps (limit 595), the
gated share 85.5% (limit 85%), the five regional gates and the enable setup
of every bank gate class (305 gates in 53 classes), ``tx_clk`` insertion
316.7 to 321.2 ps and ``rx_clk`` insertion 216.3 to 217.4 ps (limit 350).
Failed:

- core clock skew 105.6 ps over the top and all partitions (limit 100, and
  5 ps of spare asked): late ``u_regs.g_port[0].tx_latency_q[67]`` at
  554.0 ps, early ``u_txfifo3.head_q[3]`` at 439.1 ps, 9.2 ps of shared-path
  credit. Every region's early end lies 64 to 66 ps below its late start
  (OCV on about 500 ps of insertion), so the late arrivals may spread by
  about 40 ps at most; the west region's spread from 504.6 to 554.0 ps;
- ``rx_clk`` skew in each partition 80.8 to 80.9 ps and ``tx_clk`` skew 84.1
  to 84.2 ps (limit 80). The partition's tap flops, which its tree clocks
  about 30 ps before its mean arrival to save hold cells, set the early end;
  the partition's own sign-off, which passed, does not judge this limit.

Balancing on the extracted routed database (trial on a copy)
------------------------------------------------------------

On a copy of the routed database before the trim stage, ``eco.tcl`` ran
the balancing as an edit script (one pass on extracted parasitics, target
552.7 ps, 141 delay cells), then hold repair (345 buffers), and routed the
whole design again from global routes (22 minutes, 0 violations). The
scripts of this trial were not committed. On the tile's extracted
parasitics (partitions by their views) the groups moved from middles of
495.3 to 552.7 ps and sinks of 489.3 to 578.8 ps to middles of 538.7 to
580.2 ps and sinks of 528.6 to 588.6 ps, and the trunk report then read an
insertion of 601.4 ps and a skew of 133.6 ps, with the late end in the
partitions of ports 1 to 3. The ECO's global routing ran without the tile's
layer settings for clock nets (``pre_global_route.tcl``), the likely cause;
this was not checked further. The trial shows that a balancing after
routing needs the route stage's own settings and no full reroute.
