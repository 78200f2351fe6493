.. ====================================================================
.. tile_eco.rst
.. ECO on the routed tile, final stage and sign-off
.. ====================================================================

ECO on the Routed Tile
======================

The ECO of ``tile_eco2.rst`` replaces this one and starts from the same
database; this record stays as the run that decided it.

This run took the routed tile of ``tile_final.rst`` (``5_3_fillcell.odb``,
the detailed route before any change) through the ECO stage of commit
7d16243 (``make tsu_tile-eco``, settings in ``flow/tsu_tile/eco.mk``), the
final stage, the tile's own checks and a whole ``signoff run``. Die, core,
partitions and SRAMs are those of ``tile_final.rst``.

ECO runs
--------

Both runs read the kit's sequential views from run-time copies without the
condition on the clock gates' CLK to GCLK arc (``flow/common/open_gates.tcl``),
and the extracted parasitics of the routed database.

- First run, ``func``, slow and fast corners. Two clock leaf nets had sinks
  over 50 ps of slew at the slow corner: the leaf of tap 0's free-flop tree
  (5 flops at 121 to 133 ps, 25 to 60 um from their buffer) and a leaf of
  tap 2's configuration tree (7 flops at 62 to 64 ps, 24 to 30 um away, while
  its other 9 flops sit 7 to 12 um away on the other side). Each group of far sinks moved
  to a copy of its BUFx24 leaf buffer placed at their centre, fed from the
  buffer's own input. Slew repair then found 32 faults and resized 6 cells
  and inserted 13 buffers in 29 nets; hold repair at a 15 ps margin inserted
  164 buffers for 153 endpoints; no setup fault was found. 365 nets were
  touched, and the database was written with their global routes.
- Second run, ``shift``, slow corner alone. The worst hold slack read
  -69.2 ps on ``scan_in[64]``; 6 endpoints, ``scan_in[64]`` to ``[69]``,
  took 19 buffers, and 31 more nets were touched.

Three readings stopped or steered this stage on the way, and are in the
stage's code and settings:

- With the kit's own sequential views, the first ``shift`` run read a hold
  slack of -307.9 ps between gated and free registers, because OpenSTA
  passes no edge through a clock gate whose test enable is held at 1, and
  had placed about 2,000 buffers when it was stopped.
- With both corners loaded, the same run read -166.8 ps, the gate clocks'
  launch at the fast corner against a capture at the slow one. The stage
  now stops before repair on a hold slack beyond 150 ps, and did so here.
- An incremental detailed route over the existing wires counted 535,495
  violations a third of the way through its first pass with the design's
  guides kept, and 784,829 half way with the guides of the wired nets
  cleared. Both were stopped. The stage now removes every signal and clock
  wire and routes the whole tile again from its global routes.

Detailed route
--------------

Detailed routing at 14 threads took 1 h 39 min and 27.8 GB. The violations
fell from 13,089 after the first iteration to 1,944, 1,293, 41, 5 and 5, and
to 0 in the seventh, as in the route of ``tile_final.rst``.

The tile has 36,708 cells without fill and taps (36,502 before the ECO),
and the final report gives a design area of 53,028 um2 at 55% utilization.

.. image:: tile_eco.png
   :width: 90%

Timing of the final database
----------------------------

The flow's final report (both corners in one session) gave setup +4.2 ps
and hold +13.3 ps. Read one corner a session (``openroad`` on
``6_final.odb`` with the flow's extracted SPEF and the open-gate views, the
same SDC as sign-off):

==============================  ==========  ============================
Figure                          Limit       After the ECO
==============================  ==========  ============================
setup, func, SS / TT / FF       0           +8.6 / +156.8 / +215.3 ps
hold, func, SS / TT / FF        0           +19.6 / +17.0 / +10.7 ps
setup, shift, SS                0           +370.8 ps
hold, shift, SS / TT / FF       0           +24.1 / +14.3 / +6.3 ps
clock pin slew, SS / TT         60 ps (TT)  29.6 / 25.2 ps, 0 pins over
pins over the slew limit        0           1 at SS (334.8 ps), 0 at TT, FF
==============================  ==========  ============================

The one slew fault is ``_27389_/A2``, the end of a net of about 100 um from
partition 0's output ``tx_rec_data[20]``, which the slew repair left
unbuffered. It is listed in ``signoff/pending``.

Sign-off run
------------

The whole run (``signoff run signoff/tsu_tile.toml -j 12 --record``, about
61 minutes, DRC the longest at 59 minutes) gave SIGNOFF OPEN: 28 checks
passed and ``electrical`` stayed open on its row of ``signoff/pending``.

==============================  ================  ==========================
Figure                          Limit             After the ECO
==============================  ================  ==========================
setup, func, SS / TT / FF       0                 +9.0 / +154.8 / +212.8 ps
hold, func, SS / TT / FF        0                 +19.5 / +17.3 / +11.5 ps
setup, shift, SS / TT / FF      0                 +370.7 / +452.4 / +491.6 ps
hold, shift, SS / TT / FF       0                 +36.8 / +22.6 / +13.3 ps
clock pin slew, TT              60 ps             25.2 ps, 0 of 4,651 pins
pins over the slew limit        0                 1 at SS (334.8 ps), 0 at
                                                  TT and FF
port skew, core_clk, SS         47.05 ps          17.7 ps
static drop VDD / VSS           2.5%              1.01% / 1.28%
power (workload, SS)            --                79.1 mW
DRC, LVS                        clean             pass, pass
==============================  ================  ==========================

Before the ECO the same run failed ``clocks`` (130.5 ps at TT) and left
``slack`` (shift hold -54.6 ps) and ``electrical`` (34 pins) open. The worst
paths of this run are in ``tile_eco_excerpts.txt``.

Own checks on the final databases
---------------------------------

- Flat timing (``make check-flat-timing``: the tile and four partition
  netlists with their SPEF, sequential views with open clock gate arcs):
  126 passed, 0 failed, in both modes at SS, TT and FF. Worst setup / hold
  per clock in ps:

  ===========  =================  =================  =================
  Clock        func SS            func TT            func FF
  ===========  =================  =================  =================
  core_clk     +8.8 / +17.2       +158.7 / +15.2     +215.1 / +4.1
  hclk         +465.1 / +36.8     +583.1 / +22.8     +641.2 / +14.7
  rx_clk_0..3  +119.5 / +35.9     +231.0 / +21.6     +301.9 / +11.4
  tx_clk       +121.2 / +35.4     +232.4 / +19.8     +303.3 / +9.4
  ===========  =================  =================  =================

  In ``shift`` the worst is +119.5 / +24.1 ps at SS (hold on ``gclk_cfg``),
  +231.0 / +14.3 ps at TT and +301.9 / +6.3 ps at FF; ``core_clk`` hold,
  where the scan inputs missed by 69.2 ps before the ECO, reads +38.3 ps at
  SS.
- Trunk report (``make check-trunk``): 28 passed, 1 failed. Insertion
  559.7 ps (limit 595), gated share 86.1%, port gate enables +403.1 to
  +424.6 ps, configuration gate enable +43.0 ps, rx_clk 189.7 to 190.9 ps and
  35.9 ps, tx_clk 291.8 to 339.2 ps and 32.1 to 32.3 ps. The core_clk skew
  over the top and all partitions is 116.0 ps against 100 ps: late
  ``u_port0/u_rx_fifo.rd_data[69]`` at 559.7 ps, early
  ``u_regs.g_port[2].tx_latency_used_q[19]`` (configuration tree, tap 2) at
  434.6 ps, 9.1 ps of shared path. The report now searches every pair of
  pins for the largest skew; it used to take the earliest pin's pair alone,
  which read 87.6 ps before the ECO while the same two regions stood 559.6
  and 435.1 ps apart.
- Scan shift (``make check-scan-shift``): 99 passed, 0 failed, all 96
  chains of both levels on the final netlists.
- SLVT share (``make check-slvt``): partition 4.9% (2,231 of 45,363 cells),
  tile 3.3% (1,202 of 36,700).

Not done
--------

``make signoff`` was not run as one command; its steps were run one by one
as above. The slew fault and the core_clk skew stay open, each with its
next step in the README.
