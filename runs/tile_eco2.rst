.. ====================================================================
.. tile_eco2.rst
.. Second ECO on the routed tile: core clock balance, final stage and
.. sign-off
.. ====================================================================

Second ECO on the Routed Tile
=============================

The ECO of ``tile_eco3.rst`` replaces this one and starts from the same
database; this record stays as the run that decided it.

This run took the routed tile of ``tile_final.rst`` (``5_3_fillcell.odb``,
the detailed route before any change) through the ECO stage of commit
cf240ac (``make tsu_tile-eco``, settings in ``flow/tsu_tile/eco.mk``, named
steps in ``flow/tsu_tile/eco_steps.txt``), the final stage, the tile's own
checks and a whole ``signoff run``. It replaces the ECO of ``tile_eco.rst``,
which started from the same database. Die, core, partitions and SRAMs are
those of ``tile_final.rst``.

Why
---

The trunk report on the tile of ``tile_eco.rst`` read 116.0 ps of core_clk
skew over the top and all partitions, against 100 ps. From the arrival of
every core_clk sink in that report (SS, flat netlists, extracted
parasitics), the partitions' gated trees arrived last (partition 0: 543.1
to 559.7 ps late) and four groups of the top first (ungated flops of region
port0 from 501.2 ps, gated flops of regions port1 and port2, and the
configuration flops of stop port2). One BUFx2 of a balancing chain is about
19 ps late and 17 ps early at SS. Shifting the measured arrivals by one
buffer fewer in front of partitions 0, 1 and 3 and one more in front of the
four early groups gave 89.2 ps. That sign-off run also left one slew pin at
SS on a net from a partition output, which the resizer does not buffer.

A first try of these steps alone was stopped before its detailed route:
read through the tile's timing views of the partition (``openroad`` on the
first run's database), the tag ready input of partition 3 kept 16.1 ps of
setup, while flat timing had given that path 8.8 ps before the steps, about
20 ps less than the views; partition 3's earlier clock would have left it
below zero in flat timing. The run below adds the two faster hold buffers
and keeps that path from hold repair (``eco_steps.txt`` gives the
arithmetic).

ECO runs
--------

All three runs read the kit's sequential views without the condition on
the clock gates' CLK to GCLK arc, and the extracted parasitics of the
routed database.

- First run, ``func``, slow and fast corners: the two clock leaf splits of
  ``tile_eco.rst``; the named steps (3 balancing buffers removed, 4 added,
  2 hold buffers from RVT to LVT, the nets of 3 cells kept); slew repair
  (32 faults, 6 cells resized, 13 buffers in 29 nets); one partition output
  net buffered at its pin (``u_txfifo0.rec_data[20]``, 343.9 ps at its load
  before); no setup fault at a 10 ps margin; hold repair at 15 ps, 197
  buffers for 183 endpoints. 449 nets touched.
- Second run, ``shift``, fast corner alone: worst hold -30.9 ps, 93 buffers
  for 62 endpoints, 172 nets touched.
- Third run, ``shift``, slow corner alone: no hold fault (worst +24.1 ps);
  every signal and clock wire removed and the tile routed again from its
  global routes.

Detailed routing at 14 threads took 1 h 28 min, with a peak of 27.8 GB. The
violations fell from 13,452 after the first iteration to 2,064, 1,399, 34,
10 and 10, and to 0 in the seventh. The final report gives 36,809 cells
without fill and taps (``make check-slvt``) and a design area of 53,036 um2
at 55% utilization.

.. image:: tile_eco2.png
   :width: 90%

The final report (both corners in one session) gave setup +9.2 ps and hold
+11.5 ps, and 12 pins over the 320 ps slew limit, all on one net (below).

Sign-off run
------------

The whole run (``signoff run signoff/tsu_tile.toml -j 12 --record``, about
62 minutes, DRC the longest at 58 minutes) gave SIGNOFF OPEN: 28 checks
passed and ``electrical`` stayed open on its row of ``signoff/pending``
(the 12 pins below, at FF in both modes). The pending rows of the earlier
slew pin at SS and of the core_clk skew were removed, since nothing fails
under them. A first whole run on the same layout, started before the
pending rows were brought up to date, was stopped during DRC, once it had
shown the FF slew fault outside the pending list and nothing failing under
the SS row; the checks it had finished up to then passed.

==============================  ================  ==========================
Figure                          Limit             After the second ECO
==============================  ================  ==========================
setup, func, SS / TT / FF       0                 +9.2 / +162.3 / +213.9 ps
hold, func, SS / TT / FF        0                 +24.7 / +22.5 / +11.5 ps
setup, shift, SS / TT / FF      0                 +371.6 / +451.4 / +491.3 ps
hold, shift, SS / TT / FF       0                 +33.3 / +23.0 / +11.5 ps
clock pin slew, TT              60 ps             24.6 ps, 0 of 4,651 pins
pins over the slew limit        0                 12 at FF (332.5 ps), 0 at
                                                  SS and TT
port skew, core_clk, SS         47.05 ps          14.2 ps
static drop VDD / VSS           2.5%              1.01% / 1.28%
power (workload, SS)            --                79.1 mW
DRC, LVS                        clean             pass, pass
==============================  ================  ==========================

The worst setup path at SS now ends at ``u_regs.g_port[1].write_q[16]``
(from ``u_txfifo0.match_pending_q``), the worst FF hold at
``u_txfifo1.scan_q[4]`` in both modes. The worst paths are in
``tile_eco2_excerpts.txt``.

Own checks on the final databases
---------------------------------

- Trunk report (``make check-trunk``, SS, flat netlists with extracted
  parasitics): 29 passed, 0 failed. core_clk insertion 551.5 ps (limit
  595) and skew 98.5 ps (limit 100): late ``u_sram1.u_ram/clk`` at 551.5 ps,
  early ``u_regs.g_port[1].tx_latency_q[119]`` (configuration stop port1)
  at 443.9 ps, 9.1 ps of shared path. The SRAM 1 clock came out 8.7 ps later
  than the shifted arrivals gave, which takes most of the margin. By
  region, late arrival in ps:

  ===================  ========  =========  ===========  ===========
  Region               Sinks     Min late   Max late     Before
  ===================  ========  =========  ===========  ===========
  region west          3,332     515.0      540.6        504.5-539.4
  region port0         697       511.0      542.6        501.2-559.7
  region port1         580       515.1      551.5        508.6-548.0
  region port2         577       507.4      544.1        504.2-542.2
  region port3         587       518.7      542.1        518.0-556.6
  partitions 0 to 3    4 x 303   522.9      544.1        522.7-559.7
  all sinks            5,773     507.4      551.5        501.2-559.7
  ===================  ========  =========  ===========  ===========

  Gated share 86.1%; port gate enables +405.6 to +422.8 ps; configuration
  gate enable +43.2 ps; rx_clk 189.7 to 190.9 ps and 35.9 ps, tx_clk 291.8
  to 339.2 ps and 32.1 to 32.3 ps (the partition trees are unchanged). The
  report took 57 minutes of its 60-minute time limit, on a machine loaded
  with the sign-off run and CI; the exact pair search over 3,539 sinks of
  each port clock is the slow part. With the pair search keeping each pin's
  path set and each shared pin's credit (commit 79f345f), a second run
  on the same netlists and parasitics took 20 minutes and printed the same
  report, line for line.
- Flat timing (``make check-flat-timing``): 126 passed, 0 failed, in both
  modes at SS, TT and FF. Worst setup / hold per clock in ps:

  ===========  =================  =================  =================
  Clock        func SS            func TT            func FF
  ===========  =================  =================  =================
  core_clk     +9.2 / +20.0       +160.7 / +17.1     +219.7 / +7.9
  hclk         +464.8 / +37.9     +580.2 / +23.3     +638.6 / +15.1
  rx_clk_0..3  +118.5 / +35.9     +230.5 / +21.6     +302.0 / +11.4
  tx_clk       +120.1 / +35.4     +231.9 / +19.8     +303.4 / +9.4
  ===========  =================  =================  =================

  The FF hold on ``core_clk`` is partition 3's tag ready input, at +7.9 ps
  (+4.1 ps before this ECO). In ``shift`` the worst is +118.5 / +33.3 ps at
  SS, +230.5 / +19.8 ps at TT and +302.0 / +10.2 ps at FF.
- Scan shift (``make check-scan-shift``): 99 passed, 0 failed, all 96
  chains of both levels on the final netlists.
- SLVT share (``make check-slvt``): partition 4.9% (2,231 of 45,363 cells),
  tile 3.3% (1,200 of 36,809).

The slew fault
--------------

The ECO removes every wire and routes the tile again, so a net's wiring
after it is not the wiring its repair read. One 53-load net, ``net7959``
from ``place7960`` (BUFx10), came out as 145 um of M2 to M4 with 315 vias;
its 12 farthest loads, about 40 um from the driver, read 332.5 ps of slew at
FF and 316.5 ps at SS (the driver's own output is 15 ps at FF), against the
320 ps limit. On the route of ``tile_eco.rst`` they were within it.

An incremental ECO on the routed database was tried: the 18 loads over
304 ps moved to a BUFx4 at their centre, the two nets' wires removed, and
an incremental global and detailed route. The detailed router counted
418,252 violations a fifth of the way through its first pass, as the
incremental route of ``tile_eco.rst`` did, and was stopped. The fault is
open in ``signoff/pending``. Next step: in the first ECO run, split the
loads of nets whose far loads read over about 85% of the limit before the
reroute, or route only the touched nets once the detailed router can do
so on this tile.

Not done
--------

``make signoff`` was not run as one command; its steps were run one by one
as above. The tile's hand-off views were rewritten from this final
database (``make tsu_tile-handoff``).
