.. ====================================================================
.. port_route_96.rst
.. First routed partition, 96-byte window
.. ====================================================================

Partition Route, 96-Byte Window
===============================

This run took the partition from the RTL of commit a16ea87 (HEADER_BYTES =
96, before the reload and start-column fixes of the testbench work) through
clock tree, global and detailed routing, with 7 to 8 threads. The outline was
fixed again from the 96-byte synthesis.

The following table gives the outline arithmetic of the run.

====================================  ================
Item                                  Value
====================================  ================
Cells, flops                          41,087, 7,377
Scan netlist cell area                5,841.8 um2
Core at 58%, snapped                  110.160 x 91.800 um
Die                                   112.752 x 93.960 um
Starting utilization                  57.8%
Utilization after fill step           63%
====================================  ================

Timing at global route (slow corner, global-route parasitics, one corner a
session) met setup and hold on every clock:

.. code-block:: text

   mode          corner check clock      WNS (ps)  TNS
   tsu_port.func slow   setup rx_clk       167.9    0
   tsu_port.func slow   setup tx_clk       228.1    0
   tsu_port.func slow   setup core_clk     271.4    0
   tsu_port.func slow   setup core_gclk      8.1    0
   tsu_port.func slow   hold  rx_clk        36.7    0
   tsu_port.func slow   hold  core_gclk     40.6    0

   setup core_gclk  8.1  5  tx_rec_ready -> u_tx_fifo.rd_data[58]/D
   setup rx_clk   167.9 23  u_rx_tod.from_reference_q/QN -> u_rx_tod.seconds_q[47]/D

The clock trees, from the tree builder and the placement estimate at the slow
corner: rx_clk and tx_clk each about 3,540 sinks at 159 to 167 ps insertion,
core_gclk 272 sinks at 122 to 144 ps, core_clk 31 sinks at 80 to 88 ps.

Global routing had no overflow (M2 49%, M3 39%, M4 18% usage). Detailed
routing converged from 13,999 violations after the first pass to 0 in the
final pass, in 56 minutes. No antenna violation was found.

The tight path is the tx record handshake: ``tx_rec_ready`` has half the core
period as its input budget and fans out to the 128 read data enables of the
tx crossing FIFO. It meets, with 8 ps to spare.

Not run on this database: the final stage, GDS, the views and the sign-off
command. The RTL changed after its synthesis, so the partition is being
rebuilt from the current RTL; that rebuild is the one to sign off.

.. image:: port_route_96.png
   :width: 60%
