.. ====================================================================
.. release_candidate.rst
.. Release candidate run: one make signoff of commit 69fc346 from an empty build
.. ====================================================================

Release Candidate Run: ``make signoff`` of 69fc346 From an Empty Build
======================================================================

This run first signed off commit 69fc346 as the release. Its trunk report
printed no row for the SRAMs and the tile's sign-off ran without
``--release``, so commit 09b10ca added the SRAM rows to the trunk report and
made ``make signoff`` pass ``--release`` at both levels, and release 1.0 is
the run of that commit (``release.rst``), whose clock trees and detailed
routes have the same database hashes as this run's.

``make signoff`` ran as one command, on 2026-12-22 from 02:55 to 08:00:42 UTC,
in a fresh clone of commit 69fc346 with ``build/`` linked to an empty
folder. It ran the partition's flow and its views for the tile, the
partition's sign-off beside the tile's flow, the tile's flow with its trim
stage, the hand-off views of both levels, the tile's sign-off, the
four-state reset simulation and the own checks. Thread counts were those
pinned in the flow makefiles: 12 for every flow stage of both levels, 4 for
the partition's views; ``signoff run`` at ``-j 3`` for the partition and
``-j 10`` for the tile, own checks at ``-j 4``. The clone lay beside the
working folder, so ``lock`` compared its locked files too. CI
(``.ci/run``, in another clone of the same commit) ran beside the tile's
placement, clock tree and global route, from 04:19 to 04:47.

Stage times
-----------

The following table gives the wall-clock time of each stage, from
``build/signoff/stages.log``.

==============================  ==========  ==================================================
Stage                           Time        Note
==============================  ==========  ==================================================
partition, synthesis            2.9 min
partition, floorplan            1.7 min
partition, placement            6.5 min
partition, clock tree           4.0 min
partition, global route         5.6 min
partition, detailed route       42.5 min
partition, final stage          3.5 min
partition views for the tile    2.3 min
tile, synthesis                 1.6 min
tile, floorplan                 3.2 min
tile, placement                 13.5 min    beside CI
tile, clock tree                9.6 min     beside CI
tile, global route and runs     34.1 min    beside CI until 04:47
tile, route stage               103.0 min   detailed route 93.6 min, filler 0.5 min, trim 9 min
tile, final stage               10.3 min
hand-off views                  2.5 min
partition sign-off              68.6 min    beside the tile's stages, ``-j 3``
tile sign-off                   58.9 min    ``-j 10``, beside the own checks
own checks                      23.8 min    ``-j 4``
reset simulation                0.0 min     one second
whole command                   305.7 min   5 h 05.6 min, exit status 0
==============================  ==========  ==================================================

Repeatability
-------------

The databases repeat those of earlier builds of the same flow: the
partition's detailed route has the hash of the rebuild and of the
rehearsal (``5aa2aeb1``), the tile's clock tree ``c03bb813``, its global
route ``02c6d983`` (the rehearsal's) and its detailed route ``e07d5ab0``
(the rebuild's and the rehearsal's), with the same violation counts (12,221
at the first iteration, 0 at the end). The trim stage kept the same 163
swaps, line for line, as the trim run (``trim.rst``), and the trunk report
and flat timing read the same figures.

Sign-off
--------

Partition (``signoff run signoff/tsu_port.toml -j 3``, 68.6 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1129 s
   PASS  routing      6 of 6 items passed, 2362 s
   PASS  drc          3 of 3 items passed, 3593 s
   PASS  mutants      2 of 2 items passed, 4104 s
   figures: ... die_area_um2=10594 ... power_mw=12.21 period_ns=0.941 setup_slack_ns=0.019986 hold_slack_ns=0.007755 ...
   SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Tile (``signoff run signoff/tsu_tile.toml -j 10``, 58.9 minutes): **SIGNOFF
PASS, 30 passed**; not applicable: frozen, antenna, rebuilt, faults. The
figures as read from its log at the end of the run:

- die area 97,494 um2, power at the workload 79.211 mW (SS; an estimate,
  since the SRAM has a typical view only);
- setup +13.849 ps (``func`` SS, ``u_regs.core_wdata_q[2]`` to
  ``g_port[1].rx_latency_used_q[17]``);
- hold in ``func`` +13.9, +10.4 and +7.1 ps at SS, TT and FF
  (``tod_load_value[86]`` to ``west_value_q[86]``); in ``shift`` +7.2, +8.6
  and +5.1 ps (``scan_in[68]`` to ``match_key_q[24]/SI``);
- slew 266.7, 256.6 and 261.5 ps at SS, TT and FF (limit 320 ps), clock pin
  slew 29.63 ps at TT (limit 60 ps), core_clk port skew 11.6 ps at SS;
- static IR drop 1.02% on VDD and 1.28% on VSS, from the bump sources;
- mutants 30 of 30 (one set aside by the command's rule), 19 of 20 in
  control logic (survivor 108, the receive FIFO's ``!rd_blocked`` term of
  the load enable); coverage 99.57% of lines and 99.52% of branches; goals
  4 of 4; record 18 of 18;
- DRC 3 of 3, LVS 7 of 7, routing 6 of 6.

The build folder of this run did not survive the machine it ran on, so the
tool's lines of the tile's sign-off are not quoted here; the figures above
were taken from its log when the run ended.

The partition's sign-off was also run with ``--release`` on the same
databases (``-j 3``, 64.7 minutes, beside the tile's detailed route): SIGNOFF
PASS, 28 passed, the same figures. The tile's sign-off was not run with
``--release``: ``signoff/pending`` holds no row and neither configuration
lists an extra bench or a release-only fault.

Own checks
----------

All own checks passed:

======================================  ==================  =====================================================
Check                                   Result              Figures
======================================  ==================  =====================================================
trunk report (``check-trunk``)          29 of 29            core_clk insertion 543.3 ps, skew 97.6 ps
flat timing (``check-flat-timing``)     126 of 126          tables below
scan shift (``check-scan-shift``)       99 of 99            17 at the partition, 82 at the tile
four-state reset simulation             86 of 86            ``scripts/reset_xcheck.sh``
floorplan (``check-floorplan-*``)       29 of 29, 24 of 24  partition, tile
SLVT share (``check-slvt``)             2 of 2              partition 5.3% (2,407 of 45,363 cells), tile 3.4% (1,227 of 36,445)
hand-off read-back (``check-handoff``)  0 problems          both levels
======================================  ==================  =====================================================

Trunk report (SS, from the core_clk pin): insertion 543.3 ps, skew 97.6 ps over the top
and all partitions; worst pair late ``u_port0/core_gate_en`` (partition 0's
ungated registers, 543.3 ps), early ``u_regs.g_port[0].match_key_q[16]``
(configuration stop at port 0, 436.3 ps early), shared-path credit 9.4 ps.
Gated share 85.5% (4,968 of 5,809 flops). Gate enable setup slack: ports
+449.3, +402.6, +421.6 and +419.6 ps, configuration +132.0 ps. rx_clk
insertion 188.8, 187.4, 188.3 and 187.6 ps at ports 0 to 3, skew 32.5 ps
each; tx_clk 314.8, 286.2, 287.1 and 312.6 ps, skew 32.5, 32.4, 32.4 and
32.5 ps.

Flat timing, worst slack per clock at each corner (ps), ``func``:

=============  ========  ========  ========  ========  ========  ========
Clock          setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=============  ========  ========  ========  ========  ========  ========
core_clk       +6.8      +156.3    +212.2    +17.5     +10.6     +7.9
hclk           +401.9    +533.8    +607.0    +39.6     +22.9     +13.7
rx_clk_0       +205.5    +497.7    +601.8    +33.0     +17.5     +7.8
rx_clk_1       +205.5    +497.7    +602.9    +33.0     +17.5     +7.8
rx_clk_2       +128.8    +265.8    +351.0    +33.0     +17.5     +7.8
rx_clk_3       +59.8     +188.0    +259.9    +33.0     +17.5     +7.8
tx_clk         +59.1     +189.2    +260.9    +34.7     +18.3     +8.0
=============  ========  ========  ========  ========  ========  ========

``shift`` (every clock pin at 5.0 ns; the gates' outputs are clocks of
their own in this mode):

=============  ========  ========  ========  ========  ========  ========
Clock          setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=============  ========  ========  ========  ========  ========  ========
core_clk       +395.4    +544.5    +626.1    +24.6     +17.1     +10.4
gclk_cfg       +554.8    +678.2    +748.2    +11.3     +12.2     +7.9
gclk_port0     +503.2    +629.5    +695.2    +19.2     +15.2     +9.1
gclk_port1     +486.8    +617.8    +686.0    +35.2     +22.6     +14.2
gclk_port2     +489.9    +619.6    +687.5    +39.7     +22.8     +14.6
gclk_port3     +484.4    +615.6    +684.3    +35.0     +21.6     +12.7
hclk           +401.9    +533.8    +607.0    +39.6     +22.9     +14.9
rx_clk_0       +467.8    +633.7    +722.6    +33.0     +17.5     +7.8
rx_clk_1       +408.4    +538.8    +615.9    +33.0     +17.5     +7.8
rx_clk_2       +128.8    +265.8    +351.0    +33.0     +17.5     +7.8
rx_clk_3       +59.8     +188.0    +259.9    +33.0     +17.5     +7.8
tx_clk         +59.1     +189.2    +260.9    +34.7     +18.3     +8.0
=============  ========  ========  ========  ========  ========  ========

The worst paths: func setup at SS ``u_port3/u_rx_fifo.rd_data[111]``
(+6.8 ps), func hold at FF ``u_port3/u_rx_fifo.storage[17]/SI`` (+7.8 ps),
shift hold at SS ``u_regs.g_port[0].match_key_q[24]/SI`` (+11.3 ps).

Hand-off views
--------------

``make handoff`` wrote these views (``build/handoff/manifest.txt``, commit
69fc346); none is committed:

========  ================================  =================================
View      ``tsu_port``                      ``tsu_tile``
========  ================================  =================================
GDS       57.7 MB                           133.1 MB, partitions merged
LEF       187.1 kB                          501.8 kB
Liberty   765.7, 765.8, 765.9 kB (SS, TT,   2.1, 2.0, 2.0 MB (SS, TT, FF)
          FF)
Verilog   5.1 MB; with physical cells       4.5 MB; with physical cells
          9.5 MB                            15.3 MB
SPEF      69.4 MB                           64.4 MB
SDC       7.9 kB (func), 6.4 kB (shift)     9.3 kB (func), 8.9 kB (shift)
========  ================================  =================================

The read-back (``make check-handoff``) found no problem at either level.

Pictures
--------

``release_port.png`` shows the routed partition of this run (its database
has the rebuild's hash, so it matches ``rebuild_port.png``). The tile of
this run has the database of the trim run, whose picture is ``trim.png``.

Not run or not shown
--------------------

- The trunk report gives the SRAMs' clock latency only inside the rows of
  the port regions and in the insertion; it prints no row of its own for
  the SRAMs.
- The tile's sign-off was not run with ``--release`` (above).
- The tile's picture was not made again from this run's database.
