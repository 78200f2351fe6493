.. ====================================================================
.. tile_place.rst
.. Tile placement with the partition views of its placed database
.. ====================================================================

Tile Placement
==============

This run placed the tile from the RTL of commit 1373b77 with partition views
written, one corner a session, from the partition's placed database of the
128-byte run. Its timing figures rest on those views and on placement
parasitics, so they are estimates.

The floorplan follows the partition outline of that run (114.912 x 96.120
um): die 503.28 x 199.26 um, partitions in a row at y = 96.66 um, 11.664 um
apart, SRAMs in R0 flush with the south core edge under each partition's east
half, the five regional gates fixed at their tap sites, and a hard keep-out
band for the core_clk trunk. Soft blockages were tried first and were ignored
by the placer, which put 277 cells in the trunk path. Routability-driven
placement was turned off after it took 17 minutes for global placement with
8.6% of the strip in use.

The following table gives the timing of the run at the slow corner.

==========================  =====================  =========  =============
Group                       Setup WNS / TNS (ps)   Failing    Hold WNS (ps)
==========================  =====================  =========  =============
core_clk                    -34.2 / -428.7         18         +0.9
hclk                        +333.9                 0          +12.4
rx_clk_0 to rx_clk_3        +384.8 worst           0          +9.9
tx_clk                      +375.1                 0          +9.9
crossings (set_max_delay)   -123.1 / -3652.9       97         --
==========================  =====================  =========  =============

The worst core_clk path runs from the bridge stage of ``tsu_regs`` to the
clear-on-read lost counters (10 levels, slews up to 280 ps from the fan-out
of the clear decode). The crossing misses are the latency select of
``tsu_regs`` into ``cfg_rx_latency`` and ``cfg_tx_latency`` of each
partition: the partition's view puts a 720 ps setup arc on those pins, while
the partition's own SDC bounds them at 941 ps from its pin, so the 941 ps
crossing bound is spent twice. The bound has to be shared out between the
levels (an input delay on the partition's asynchronous inputs), or the select
registered in ``tsu_regs``. Both are open.

.. image:: tile_place.png
   :width: 90%
