.. ====================================================================
.. trim.rst
.. Trim stage against the trunk report's skew, on the rebuild's route
.. ====================================================================

Trim Stage Against the Trunk Report's Skew
==========================================

This run reran the tile's trim stage, final stage, hand-off views, own
checks and sign-off on the detailed route of the rebuild (``rebuild.rst``),
with the trim stage of commit 24c3537. The partition, the tile's stages
up to detailed routing and their databases are those of the rebuild: the
change moved the trim settings from ``flow/tsu_tile/eco.mk`` to
``flow/tsu_tile/trim.mk``, which leaves the earlier stages' results as they
were, so their stamps were taken over (``scripts/stage_stamp.py tsu_tile
--adopt``) instead of routing again. Thread counts were those pinned in the
flow makefiles (12). The tile's sign-off ran at ``-j 6`` beside another
build's flow.

Why
---

The rebuild's trunk report read 105.3 ps of core_clk skew against 100 ps,
and flat timing -0.9 ps of shift hold at TT, while the trim stage had
reported a spread of 32.4 ps and sign-off passed shift hold (design review,
rows P5 and P6). Three causes were found in the trim stage:

- It balanced the late arrivals, while the trunk report measures the latest
  late arrival against the earliest early one. At about 540 ps of
  insertion the early arrival of a sink lies about 70 ps below its late one.
- It added the latency inside a partition from the partition's timing view,
  which reads the partition's registers up to 15 ps early against flat
  timing and has no early arrival at all.
- It sped up the port 0 region's tap and delay chain. The scan inputs'
  budgets refer to the core clock's mean arrival, so this moved their launch
  against the configuration flops at the ends of the chains. The trim
  timed the functional mode only.

Fix
---

The trim stage now runs in sessions of its own (``flow/tsu_tile/trim.mk``):

- extraction of the routed tile's parasitics and netlist;
- flat timing of the routed tile with the partition's final netlist and
  SPEF (``flow/tsu_tile/trim_flat.tcl``, sta, SS, func), which writes the
  latest late and earliest early arrival inside each partition below each
  tile cell that drives a partition's clock pin;
- the skew session (slow corner, func): data cells of the worst setup paths
  take faster flavours while setup is below 20 ps, then the core clock's
  buffers and gates below the regions' taps take other flavours where that
  narrows the skew as the trunk report measures it, less the shared-path
  credit, with setup and hold kept at or above 5 ps;
- check sessions at the fast corner in func and at both corners in shift,
  with the sign-off's unconditional clock gate arcs: a swap goes back where
  setup or hold falls below 5 ps, or below where it stood before the trim.

Results
-------

The trim's own figure of the skew before any swap was 129.0 ps, against
128.2 ps from the flat session. The skew session made 2 setup swaps and 162
clock swaps and reached 103.6 ps. The shift check at the slow corner took
one swap back (the leaf buffer of ``u_regs.g_port[0].match_key_q[24]``,
shift hold 0.2 ps with it and 11.1 ps without). The database keeps 163
swaps: 157 clock buffers from LVT to RVT, three from LVT to SLVT (the
partition feeds of ports 0 and 1 and one delay cell of the port 0
partition's ungated pin), the port 0 gate from RVT to LVT, and two data
cells (the core reset synchronizer's last flop and a configuration write
data flop) from LVT to SLVT. The whole trim stage took 9 minutes.

Trunk report (``make check-trunk``, flat netlists with extracted
parasitics, SS):

.. code-block:: text

   config stop port0         805     436.3     507.5     524.7     518.1      30.3
   level u_port0             313     446.8     515.5     543.3     529.5      58.3
   all core_clk sinks       5813     436.3     507.5     543.3     521.0      97.6
   skew pair: late u_port0/core_gate_en$_SDFF_PN1_/CLK, early u_regs.g_port[0].match_key_q[16]$_DFFE_PP_/CLK, shared-path credit 9.4 ps
   PASS  core_clk insertion 543.3 ps (max late, 5809 flops and 4 SRAMs; limit 595)
   PASS  core_clk skew 97.6 ps over the top and all partitions (limit 100)
   trunk report: 29 passed, 0 failed

Flat timing (``make check-flat-timing``) passed 126 of 126. The worst slack
of every path at each corner and mode:

==========  ================  ================  ===============  ================
Corner      func setup        func hold         shift setup      shift hold
==========  ================  ================  ===============  ================
SS          +6.8 ps           +17.5 ps          +59.1 ps         +11.3 ps
TT          +156.3 ps         +10.6 ps          +188.0 ps        +12.2 ps
FF          +212.2 ps         +7.8 ps           +259.9 ps        +7.8 ps
==========  ================  ================  ===============  ================

The following table compares the rebuild with this run.

================================  ================  ================
Figure                            Rebuild           This run
================================  ================  ================
core_clk skew (trunk report)      105.3 ps          97.6 ps
core_clk insertion                541.7 ps          543.3 ps
flat timing                       124 of 126        126 of 126
flat shift hold, TT               -0.9 ps           +12.2 ps
tile setup, func SS (sign-off)    +0.012 ps         +13.8 ps
tile sign-off                     26 passed, FAIL   30 passed, PASS
================================  ================  ================

Tile sign-off (``signoff run signoff/tsu_tile.toml -j 6``, 80 minutes,
without ``--record``), its main lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1836 s
   PASS  drc          3 of 3 items passed, 4789 s
   SIGNOFF PASS tsu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Routing, DRC and LVS pass, so the patches that the rebuild's trim stage had
lost are kept (commit 04187f7, first run through sign-off here). Worst setup
is +13.8 ps (func SS, ``u_regs.core_wdata_q[2]`` to
``u_regs.g_port[1].rx_latency_used_q[17]``); worst hold +13.9, +10.4 and
+7.1 ps in func at SS, TT and FF, and +7.2, +8.6 and +5.1 ps in shift
(``scan_in[68]`` to ``u_regs.g_port[0].match_key_q[24]``). Worst slew is
266.7, 256.6 and 261.5 ps at SS, TT and FF, clock pin slew 29.6 ps at TT,
core_clk port skew 11.6 ps at SS, static drop 1.02% on VDD and 1.28% on
VSS, and power 79.21 mW at the workload.

The skew passes with 2.4 ps to spare. Its late end is the partition's
ungated registers at port 0, whose delay chain (six LVT buffers) the trim
could not speed up alone without another sink tying the latest arrival, and
whose gate could not go faster without taking hold below 5 ps. Its early
end is the configuration stop at port 0, which the shift check held back.

Not run
-------

The scan shift simulation and the four-state reset simulation were not run
again: the swaps change no function and no connection. The partition's
sign-off was not run again.
