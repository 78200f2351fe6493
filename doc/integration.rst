.. =====================================================================
.. integration.rst
.. Papeete-TSU chip integration notes
.. =====================================================================

==============================
Papeete-TSU Integration Notes
==============================

Papeete-TSU is delivered as one hard macro, ``tsu_tile``, which the chip
places 32 times, once for each group of four 200GbE ports. The tile contains
four instances of the hardened port partition ``tsu_port`` and four
``fakeram_256x128`` SRAMs. The chip sees only the tile's pins, its abstract
and its timing views. What is seen at the pins and registers is defined in
the interface specification. These notes give what the chip needs to place,
clock, power and time the tile.


1 Views
=======

The following table lists the views of each level and the make targets that
build them from a clean checkout.

==============================  ============================  ==========================================
View                            Level                         Built by
==============================  ============================  ==========================================
GDS                             ``tsu_port``, ``tsu_tile``    ``make tsu_port-finish``, ``make tsu_tile-finish``
LEF abstract                    ``tsu_port``                  ``make tsu_tile-views PORT_STAGE=6_final``
Liberty, slow, typical, fast    ``tsu_port``                  ``make tsu_tile-views PORT_STAGE=6_final``
LEF abstract, Liberty           ``tsu_tile``                  ``make tsu_tile-handoff``
Netlist, SPEF                   both                          the final stage of each level's flow
SDC, ``func`` and ``shift``     both                          ``constraints/`` (committed)
==============================  ============================  ==========================================

Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, from an SDC without a driving cell on the clock port. A view
written with several corners loaded carries the slow clock-to-output into the
fast view and hides hold misses at the level above.


2 Placement and Pins
====================

The tile is a rectangle with its pins on all four edges. The north edge
carries the rx and tx taps of ports 0 to 3 from west to east, each tap pin
directly over the partition that uses it. The south edge carries the four rx
tag streams, each under the west half of its partition, and the ``core_clk``
pin at the southwest corner, where the chip's clock drop lands beside the
neighbouring MAC tile. The west edge carries the time-of-day load bus and
``core_rst_n``, with the scan ports at its south end. The east edge carries
the AHB-Lite slave. The outline follows the partition outline, which is fixed
from each synthesis of the partition; the committed flow settings hold the
current values.

The tile routes signals on M1 to M7. M8 and M9 carry power only, and the
chip's signal routing may cross the tile on M8 and M9 between the power
straps.


3 Clocks and Resets
===================

The tile has seven clocks, each asynchronous to the others. The chip drives
each from a pin of the tile, and every crossing inside the tile is bounded
and synchronized, so the chip needs no relation between them.

========  ========  ==============================================================
Clock     Period    Note
========  ========  ==============================================================
core_clk  0.941 ns  insertion at most 595 ps from the tile pin to every register
rx_clk_N  1.280 ns  one per port, from that port's receive PCS
tx_clk    1.280 ns  shared transmit PCS clock
hclk      4.000 ns  AHB-Lite fabric clock
========  ========  ==============================================================

In the ``shift`` mode every clock pin runs at 5.0 ns with ``scan_en`` high.

Each domain has its own active-low reset, asserted asynchronously and
released inside the tile through a two-stage synchronizer. Every reset pulse
must be at least 16 ns long, so that each running domain sees it through its
synchronizer. A reset of one domain alone is allowed at any time; its effect
on the other domains is given in the interface specification.


4 Port Timing
=============

The port budgets below are the chip's side of each interface. They count
from the mean arrival of the clock at the tile's registers on that interface.
The tap input registers sit inside the partitions, so the tap budgets count
from the clock at each partition's ``rx_clk`` or ``tx_clk`` pin instead. The
tile meets hold there with a minimum input delay of 0 by two or three HB4
delay cells in front of every tap pin of a partition, in the band above it.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

==============================  ========  =============  ==============
Interface                       Clock     Input delay    Output delay
==============================  ========  =============  ==============
rx and tx taps (north)          port      510 ps         --
rx tag streams (south)          core_clk  380 ps ready   380 ps
time-of-day load (west)         core_clk  520 ps         --
AHB-Lite (east)                 hclk      2.0 ns         2.0 ns
scan (west, ``shift`` only)     every     2.0 ns         2.0 ns
==============================  ========  =============  ==============


5 Power
=======

The tile's supplies are VDD and VSS on M9 straps. The static drop limit of 3%
per rail is shared out as 0.5% inside a partition and 2.5% at the top. The
top's figure assumes each rail's bumps on its own 50 um grid, the VDD and VSS
grids offset by half a pitch in x and y, and a 16 um square bump, with each
SRAM, counted at 6 mW, under a VDD and VSS bump pair. The bump positions used
for the tile's drop analysis are generated by ``flow/tsu_tile/bumps.tcl``.


6 Test
======

Scan uses SDFHx1 flops without reset, so every chain inverts at each flop.
The tile has 80 chains: chains 16N to 16N+15 run inside partition N, and
chains 64 to 79 run in the top's own logic. Each chain holds flops of one
clock domain only, at most 600 of them. Reset and data synchronizer stages
are not scanned. The chain order and the inversion of every flop are written
by the flow to ``scan_chains.txt`` in each level's build folder.
