.. ====================================================================
.. port_place_128.rst
.. Partition placement at a 128-byte window
.. ====================================================================

Partition Placement, 128-Byte Window
====================================

The partition was placed from the 128-byte synthesis at the outline fixed
from it (die 114.912 x 96.120 um, core 112.320 x 93.960 um, 57.5% starting
utilization on the scan netlist). Scan flops were swapped after floorplan and
16 chains stitched after global placement (rx 8, tx 7, core 1). Timing was
read at the slow corner with ideal clocks, placement parasitics, 5% OCV and
uncertainty.

Three runs decided the flow:

- The first real run treated 162 static configuration registers as
  synchronizer stages and left them unscanned. The swap rule was narrowed to
  flops fed straight from an asynchronous port or another domain that feed
  only the next stage, and the run was stopped.
- The second run met timing, but the crossing check found false crossings
  through ``scan_out``, because the functional SDC timed the scan ports against
  core_clk. Each scan port is now timed against the clock of its chain.
- The third run gave the figures below.

The worst functional paths of the third run, from the flow's timing report:

.. code-block:: text

   mode          clock      WNS (ps)  TNS (ps)
   tsu_port.func rx_clk       185.2      0.0
   tsu_port.func tx_clk       179.7      0.0
   tsu_port.func core_clk     165.9      0.0
   tsu_port.func core_gclk     50.0      0.0

   rx_clk     185.2  26  u_rx_tod.from_reference_q/QN  -> u_rx_tod.seconds_q[47]/D
   tx_clk     179.7  25  u_tx_tod.shift_q[0]/QN        -> u_tx_tod.step_q[25]/D
   core_gclk   50.0   3  u_rx_fifo.rd_data[25]/QN      -> rx_tag_data[25]

   cells 42673, flops 7795 (scan 7691), SLVT 4.5%, 59% utilization

No RTL change was needed for the placement target (core_clk no worse than
-47 ps, port clocks no worse than -64 ps). The core_gclk margin is the one to
watch after the clock tree, since the read data flops are spread over the
lower half of the block. The scan-mode worst slack was +588 ps. The layout
picture of this run was not kept; the run was superseded by the 96-byte
window.
