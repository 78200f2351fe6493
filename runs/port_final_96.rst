.. ====================================================================
.. port_final_96.rst
.. Partition to GDS and the first sign-off run
.. ====================================================================

Partition to GDS, First Sign-off Run
====================================

This run continued the routed partition of ``port_route_96.rst`` through the
final stage and GDS and wrote its views, then ran ``signoff run`` on it at the
partition level. The layout was synthesized from the RTL with the reload fix
but before the tap's start-column change, so the sign-off's RTL comparison
cannot pass on it. The run was stopped after 25 minutes, at the end of the
session's time for it.

The following table gives the verdict of each check that finished.

==============================  ========  ===============================================
Check                           Verdict   Figure or cause
==============================  ========  ===============================================
lock, design, size, placement   PASS
grid, structure, equiv, lvs     PASS      equiv compared with ``scan_en`` = 0
crossings, parasitics, corners  PASS
slack                           PASS      42 of 42; worst setup +28.2 ps, hold +8.7 ps
coverage, power, routing        PASS
bench                           PASS      tested through the tile, all four instances
electrical                      FAIL      35 pins over 0.32 ns slew, worst 0.3268 ns
ir                              FAIL      VDD 1.71%, VSS 1.29% (limit 0.5%)
sdc, constrained, exceptions    not run   stopped
drc, gatesim, mutants, rtl      not run   stopped; rtl known to fail (642 registers)
clocks, levels, goals, faults   not run   stopped
==============================  ========  ===============================================

The worst setup path at the slow corner is the rx tag handshake:

.. code-block:: text

   ## func SS setup
   0.0282 rx_tag_ready (input port clocked by core_gclk) -> u_rx_fifo.rd_data[73]
   ## func SS hold
   0.0342 u_tx_parser.g_lane[1].raw[450] -> u_tx_parser.g_lane[0].raw[453]

All slew misses sit on one 105-pin net driven by a BUFx10 placement buffer,
which the flow's estimate kept just under the limit and extraction reads 7 ps
over. SLEW_MARGIN and CAP_MARGIN of 10 are set for the next run.

The drop peaks in the north-east corner, at a tx_clk leaf buffer. The last M5
strap stands 8.9 um inside the east core edge at the 10.8 um pitch, and the
partition is fed over only its 8 VDD and 9 VSS pin shapes on M6, so the
corner rows hang on the M1 and M2 rails. The grid needs straps at the core
edges and more M6 pins; this is the next change to ``pdn.tcl``.

The clock trees at the slow corner with 5% OCV, on the global-route estimate:

==========  =========  =============  ==========  ============  ============
Clock       Registers  Earliest (ps)  Mean (ps)   Latest (ps)   Spread (ps)
==========  =========  =============  ==========  ============  ============
rx_clk      3,539      165.5          185.2       207.1         41.6
tx_clk      3,539      163.0          183.5       205.9         43.0
core_clk    31         83.7           93.6        106.2         22.5
core_gclk   272        127.3          153.7       179.9         52.6
==========  =========  =============  ==========  ============  ============

rx_clk and tx_clk meet their 350 ps insertion and 80 ps skew targets.
core_gclk arrives about 60 ps after core_clk inside the partition; the tile's
trunk must allow for that, or the partition's core_clk root must be delayed
to match.

The layout is that of ``port_route_96.png``: 45,408 cells (564 clock and 5,633
repair buffers), 6,359 um2 without fill and taps, 63% utilization, 6.3% SLVT.
