.. ====================================================================
.. gated_tile.rst
.. First builds of the tile with bank gates, to global routing
.. ====================================================================

Tile With Bank Gates, to Global Routing
=======================================

These runs took ``tsu_tile`` with the bank gates of release 1.1 (105 bank
gates and the five regional gates) through the clock tree stage and global
routing, on the partition views of the gated partition's final database
(``gated_port.rst``, the build before its shift hold runs). The tile's
outline follows the partition: 456.624 x 189.540 um (86,549 um2, channels of 11.664 um), against
494.64 x 197.10 um (97,494 um2) in release 1.0. Figures are the balancing
step's own (``flow/tsu_tile/balance.tcl``, SS, placement estimate), unless a
line says otherwise.

Clock Tree and Balancing
------------------------

Every core clock group is balanced to the middle arrival of the latest
group. With the bank gates hung at the leaves of the configuration stops'
trees and of the port gates' trees, as the first netlist left them, that
target rose far above release 1.0's.

=================================================================  ===========  ===========  ===========
Run                                                                Target (ps)  Delay cells  Late (ps)
=================================================================  ===========  ===========  ===========
release 1.0                                                        524.9        119          543.2
bank gates at the leaves, one 160-flop read gate                   586.3        817          645.2
gate buffers at the stops and port gates, read gate per word       530.6        589          561.1
common chain in front of each gate buffer                          530.6        343          561.1
=================================================================  ===========  ===========  ===========

The late column is the latest late arrival of any region at the end of the
balancing. The read bank of the register block (160 flops over the strip)
took four levels below its gate and set the 586.3 ps target; one gate per
read word removed it. Bank gates on a configuration stop or below a port
gate now hang on a buffer of their own (``core_clk_config_gates_STOP``,
``core_clk_gates_portN``) beside the tree of the flops on the same clock,
and each is balanced as its own group, with the delay that all gates on one
buffer need in one chain in front of it.

Global Routing
--------------

The first global route on this structure did not converge: after 179 extra
iterations, in rounds of 30 in which the router took the non-default rule
off one net at a time (GRT-0273), 42 GCells were still over capacity, all
in the band between the SRAMs and the partitions, 613 tracks in all at x 80
to 100 um and 400 to 440 um. Three kinds of net carried the trunk's double
spacing there: the root nets of the new gate trees (the tree builder's
default rule), the placed tx_clk feed and the balancing chains, whose nets
took the rule of the trunk net that each chain split. With 589 chain cells
in the band, the second attempt reached 20,493 tracks of overflow after 10
iterations.

The trees are now built with ``-apply_ndr none``, the tx_clk feed has no
rule, and each chain's net has its rule taken off as it is made.

With these three changes global routing converged after 17 extra iterations
(215 s) with no overflow on any layer. After the stage's own repair, on the
estimates of its global routes:

::

    worst slack max -65.98
    worst slack min -29.60
    tns max -178.94

The repair runs on the global routes (``flow/tsu_tile/eco.mk``) followed.
The functional run ended at setup +10.58 ps and hold -37.98 ps (55 hold
buffers). The shift run at the fast corner reported setup at -1,734.86 ps.
Its worst path ran from ``scan_in[78]`` to the scan input of
``u_regs.ahb_hrdata[17]``, a flop on the bus clock, under the 941 ps bound
between clocks: the shift constraints took chain 79 for the bus clock's
chain, and with chains taken clock net by clock net the stitching now puts
it at 78. The top's own chains are now timed against the clock of the flop
that each scan port reaches (``constraints/scan_ports.tcl``, shared with the
partition). On the same database, in a session of its own with the
placement estimate and the sign-off's unconditional gate arcs at FF, the
worst shift setup slack became +623.3 ps and the worst shift hold slack
read -41.2 ps. The shift runs were stopped there. Detailed routing and the
trim stage were not run in this series.

A trunk report on the clock tree stage's database with the placement
estimates of ``make check-estimate`` read 757.2 ps of core_clk insertion and
280.3 ps of skew. That estimate times clock wires at the signal layers'
resistance, where the flow's own balancing reads 561.1 ps at most with the
clock wires on M5, so the report decides nothing here; it is repeated on
extracted parasitics once the tile is routed.
