.. ====================================================================
.. release.rst
.. Release run: one make signoff of commit 09b10ca from an empty build
.. ====================================================================

Release Run: ``make signoff`` of 09b10ca From an Empty Build
============================================================

``make signoff`` ran as one command, on 2026-12-22 from 19:49:48 to
22:10:01 UTC, in a fresh clone of commit 09b10ca with ``build/`` linked to
an empty folder. It ran the partition's flow and its views for the tile,
the partition's sign-off beside the tile's flow, the tile's flow with its
trim stage, the hand-off views of both levels, the tile's sign-off, the
four-state reset simulation and the own checks. Thread counts were those
pinned in the committed makefiles: 12 for every flow stage of both levels,
4 for the partition's views; ``signoff run`` at ``-j 3 --release`` for the
partition and ``-j 10 --release`` for the tile, own checks at ``-j 4``. The
clone lay beside the working folder, so ``lock`` compared its locked files
too. CI (``.ci/run``, in another clone of the same commit, empty HOME) ran
beside the partition's detailed route, from 20:04 to 20:15.

Commit 09b10ca differs from 69fc346, the commit of the release candidate
run (``release_candidate.rst``), in two places: the trunk report prints the
core clock latency of the SRAMs, and ``make signoff`` passes ``--release``
to both sign-off runs. Neither is an input of a flow stage.

The machine of this run finished each stage in about half the time of the
release candidate run's machine (same core count and memory); the thread
counts and the databases are the same (below).

Stage times
-----------

The following table gives the wall-clock time of each stage, from
``build/signoff/stages.log``.

==============================  ==========  ==================================================
Stage                           Time        Note
==============================  ==========  ==================================================
partition, synthesis            1.4 min
partition, floorplan            0.8 min
partition, placement            3.4 min
partition, clock tree           2.0 min
partition, global route         2.9 min
partition, detailed route       18.0 min    beside CI
partition, final stage          1.6 min
partition views for the tile    0.9 min
tile, synthesis                 0.6 min
tile, floorplan                 1.3 min
tile, placement                 4.3 min
tile, clock tree                2.8 min
tile, global route and runs     17.2 min
tile, route stage               49.7 min    detailed route 44.9 min, then filler and trim
tile, final stage               6.1 min
hand-off views                  1.8 min
partition sign-off              30.1 min    beside the tile's stages, ``-j 3 --release``
tile sign-off                   25.5 min    ``-j 10 --release``, beside the own checks
own checks                      10.1 min    ``-j 4``
reset simulation                0.0 min     one second
whole command                   140.2 min   2 h 20.2 min, exit status 0
==============================  ==========  ==================================================

Repeatability
-------------

The databases have the hashes of the release candidate run and of earlier
builds of the same flow: the partition's detailed route ``5aa2aeb1``, the
tile's clock tree ``c03bb813``, its global route before the repair runs
``02c6d983`` and its detailed route ``e07d5ab0``. The detailed routers'
violation counts repeat (the tile's 12,221 at the first iteration, 0 at the
end), the trim stage kept the same 163 swaps (164 made, one taken back by
the SS ``shift`` check), and the trunk report, flat timing and both
sign-off runs read the same figures as the release candidate run.

Sign-off
--------

Partition (``signoff run signoff/tsu_port.toml -j 3 --release``,
30.1 minutes):

.. code-block:: text

   figures: ... die_area_um2=10594 ... power_mw=12.21 period_ns=0.941 setup_slack_ns=0.019986 hold_slack_ns=0.007755 ...
   SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Tile (``signoff run signoff/tsu_tile.toml -j 10 --release``, 25.5 minutes):

.. code-block:: text

   figures: ... die_area_um2=97494 ... power_mw=79.211 period_ns=0.941 setup_slack_ns=0.013849 hold_slack_ns=0.005057 ...
   SIGNOFF PASS tsu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports record ``release: true`` with nothing not run. From the tile's
report:

- die area 97,494 um2, power at the workload 79.21 mW (SS; an estimate,
  since the SRAM has a typical view only);
- setup +13.849 ps (``func`` SS, ``u_regs.core_wdata_q[2]`` to
  ``g_port[1].rx_latency_used_q[17]``), +156.7 ps at TT, +216.6 ps at FF;
- hold in ``func`` +13.9, +10.4 and +7.1 ps at SS, TT and FF
  (``tod_load_value[86]`` to ``west_value_q[86]``); in ``shift`` +7.2, +8.6
  and +5.1 ps (``scan_in[68]`` to ``match_key_q[24]/SI``);
- slew 266.7, 256.6 and 261.5 ps at SS, TT and FF (limit 320 ps), clock pin
  slew 29.63 ps at TT (limit 60 ps), core_clk port skew 11.6 ps at SS;
- static IR drop 1.02% on VDD and 1.28% on VSS, from the bump sources;
- mutants 30 of 30 (one set aside by the command's rule), 19 of 20 in
  control logic (survivor 108, the receive FIFO's ``!rd_blocked`` term of
  the load enable); coverage 99.57% of lines and 99.52% of branches.

From the partition's report: setup +20.0 ps (SS), hold +7.8 ps (FF), slew
290.8, 289.4 and 302.3 ps at SS, TT and FF, clock pin slew 30.0 ps, IR drop
0.27% on VDD and 0.32% on VSS, 12.21 mW; mutants 28 of 30 with 4 proved
equivalent (survivors 6, the transmit FIFO's acknowledge synchronizer
without reset, and 7, the core gate enable's reset term inverted), 19 of 20
in control logic (survivor 108, the transmit parser's ``open_q`` term);
coverage 99.50% of lines and 99.37% of branches.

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

Trunk report (SS, ``func``, from the core_clk pin, flat netlists with
extracted parasitics), core clock latency in ps:

====================  =====  =========  ========  ========  =========  =====
Group                 Sinks  Min early  Min late  Max late  Mean late  Skew
====================  =====  =========  ========  ========  =========  =====
region west           3,335  436.3      507.5     532.4     519.5      80.7
region port0          705    445.6      511.2     543.3     523.9      59.5
region port1          587    441.9      513.0     542.7     525.4      60.7
region port2          589    441.1      508.4     541.7     521.6      63.4
region port3          597    442.4      509.7     540.2     520.7      60.0
partition u_port0     313    446.8      515.5     543.3     529.5      58.3
partition u_port1     313    447.7      517.1     542.7     530.4      54.9
partition u_port2     313    446.3      516.2     541.7     528.0      53.7
partition u_port3     313    445.9      511.9     540.2     525.8      58.4
SRAMs (all four)      4      449.9      521.5     523.8     522.6      60.5
SRAM u_sram0          1      453.9      523.8     523.8     523.8      --
SRAM u_sram1          1      449.9      521.5     521.5     521.5      --
SRAM u_sram2          1      451.6      522.8     522.8     522.8      --
SRAM u_sram3          1      451.8      522.4     522.4     522.4      --
all core_clk sinks    5,813  436.3      507.5     543.3     521.0      97.6
====================  =====  =========  ========  ========  =========  =====

A partition's row holds the core_clk sinks inside that partition (the
report's ``level`` rows). The skew of the SRAM group is late against early arrival less the
derate on the shared path, so it is larger than the spread of the late
arrivals (2.3 ps). Each SRAM sits behind its port's regional gate.

Insertion 543.3 ps, skew 97.6 ps over the top and all partitions (limits
595 and 100 ps); worst pair late ``u_port0/core_gate_en`` (partition 0's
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

The worst paths: ``func`` setup at SS ``u_port3/u_rx_fifo.rd_data[111]``
(+6.8 ps), ``func`` hold at FF ``u_port3/u_rx_fifo.storage[17]/SI``
(+7.8 ps), ``shift`` hold at SS ``u_regs.g_port[0].match_key_q[24]/SI``
(+11.3 ps).

Hand-off views
--------------

``make handoff`` wrote these views (``build/handoff/manifest.txt``, commit
09b10ca, with a SHA-256 prefix of each file); none is committed:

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

Excerpts and pictures
---------------------

``release_excerpts.txt`` holds the lines of this run's logs and reports
that the figures above come from: stage times, database hashes, the
detailed routers' violation counts, the trim stage, the whole trunk report,
the flat timing summaries, the own checks' verdicts, the reset simulation,
both sign-off runs' check lines with their slack, slew, IR drop, power,
coverage and mutant items, and the hand-off manifest.

The tile's picture made from this run's final database (``make
tsu_tile-picture``) is byte for byte ``trim.png``, the README's picture.
``release_port.png`` shows the routed partition of the release candidate
run, whose database has this run's hash.

Not run or not shown
--------------------

- The tile's sign-off times each partition by its Liberty view (the
  command's note: "timed by the project's Liberty views as given, not
  flat"); timing across the hierarchy comes from the own checks
  ``check-flat-timing`` and ``check-trunk``, above.
- The release candidate run's machine is gone, and its tile databases were
  compared with this run's by the hashes recorded at the time, not read
  again.
