.. ====================================================================
.. tile_eco3.rst
.. Third ECO on the routed tile: load split before the reroute, a cell
.. swap after it, and make signoff as one command
.. ====================================================================

Third ECO on the Routed Tile
============================

This run took the routed tile of ``tile_final.rst`` (``5_3_fillcell.odb``,
the detailed route before any change) through the ECO stage of commit
d8dddf6, and then through the cell swap stage of commit b994c73, the final
stage, both sign-off runs and the project's own checks, all from one
``make signoff SIGNOFF_FLAGS=--record``. It replaces the ECO of
``tile_eco2.rst``, which started from the same database with the same
steps. Die, core, partitions and SRAMs are those of ``tile_final.rst``.

Why
---

After the second ECO, sign-off left 12 pins at FF over the 320 ps slew
limit (worst 332.5 ps), all loads of ``net7959`` (53 loads, BUFx10), which
the whole-tile reroute had laid as 145 um of M2 to M4 with 315 vias.
Timing of the databases in ``openroad`` (one corner loaded at a time, the
ECO's extracted parasitics) showed that the same loads read 309.8 ps at FF
on the route before the ECO, and that the reroute took them up by 22.7 ps;
another net, ``_03180_``, rose by 20.5 ps. repair_design had left
``net7959`` alone in the ECO's first run: it repaired only the 32 loads over
320 ps. So a net whose loads read near the limit before the reroute can
pass it after.

ECO runs
--------

The runs are those of ``tile_eco2.rst`` with one addition to the first run
(``ECO_NET_SLEW = 272`` in ``flow/tsu_tile/eco.mk``, 85% of the limit):
after slew repair, each net from a cell with at least four loads and a load
over 272 ps gives the half of its loads with the most slew to a new
BUFx6f at their centre. Eight nets were split, among them ``net7959`` (27
of 53 loads, worst 309.8 ps), ``net8825`` (47 of 94) and ``net7660`` (30 of
60); nets of one to three loads, which are long point-to-point wires, were
left as they were. The setup repair that follows found no setup fault at its
10 ps margin, and hold repair added 197 buffers for 183 endpoints, as
before.

- Second run, ``shift``, fast corner alone: worst hold -30.9 ps, 96 buffers
  for 63 endpoints.
- Third run, ``shift``, slow corner alone: no hold fault (worst +24.1 ps);
  the whole tile routed again from its global routes at 14 threads in
  1 h 30 min (peak 28.0 GB); violations 13,076, 1,934, 1,372, 30, 8, 5, 4,
  4, 0.

The excerpts are in ``tile_eco3_excerpts.txt``.

First sign-off run and the cell swap
------------------------------------

``make signoff`` ran once on this database (commit d8dddf6, partition and
tile one after the other, 12 jobs each). The partition gave SIGNOFF PASS
(26 checks) with the same figures as ``port_final.rst``. The tile's run was
stopped during DRC, after 21 of its checks had finished: all passed except
``electrical``, which failed on one pin in both modes at SS,
``place8069/Y`` at 321.5 ps. The load split had done its work (the worst
load of ``net7959`` then read 257.9 ps at FF), but the reroute had raised
the output slew of ``place8069``, a BUFx2 that drives a long net from the
south strip to a partition input, by a few ps; on the route of
``tile_eco2.rst`` it was within the limit. Its setup was +6.3 ps (func SS)
and its hold +27.1 / +22.5 / +11.3 ps (func SS / TT / FF).

A swap to the SLVT flavour of the same buffer, applied in an ``openroad``
session to the final database with its extracted parasitics, took that
output under 290 ps. A swap stage was added after the ECO runs
(``flow/common/eco_swap.tcl``, ``flow/tsu_tile/eco_swaps.txt``, stage
``5_5_eco_swap``): it takes a new cell only where the size and every pin
shape are those of the old one, so that no wire changes and the database
needs no placement or routing step. It was seen to stop on a BUFx3 (another
size) and on HB2xp67 (the same size, other pins). ``make signoff`` was
started again; it kept the ECO's databases (their inputs had not changed),
ran the swap stage and the final stage, and then both sign-off runs and the
own checks side by side.

.. image:: tile_eco3.png
   :width: 90%

The final report (both corners in one session) gives setup +6.3 ps and hold
+11.3 ps, 36,820 cells without fill and taps, and a design area of
53,037 um2 at 55% utilization.

Sign-off runs
-------------

``make signoff`` of commit b994c73 ran both levels to GDS (the partition's
stages and views were kept, and its final report and GDS merge run again,
since their reports lie outside the results that the stage stamps keep
current; the tile's ECO databases were kept and the swap and final stages
run), then both sign-off runs, the reset simulation and the own checks side
by side, in 1 h 42 min.

- Partition (``-j 3``, 77 minutes beside the other runs): SIGNOFF PASS, 26
  checks passed, the figures of ``port_final.rst`` unchanged (setup
  +32.3 ps, hold +10.2 ps, static drop 0.34%).
- Tile (``-j 8``, 82 minutes): SIGNOFF FAIL, 26 checks passed; ``power``,
  ``ir`` and ``levels`` could not run, since each reads the partition's
  sign-off report, which the partition's run, started at the same time, had
  not yet written. Every other check passed, ``electrical`` among them (worst
  slew 314.0 ps at ``place9028/Y``, SS; 258.0 ps at FF), as did ``drc`` and
  ``lvs``. The target now runs the tile's sign-off after the partition's
  (commit 46df9d1).

A whole sign-off run of the tile alone then followed on the same databases
(``signoff run signoff/tsu_tile.toml -j 14 --record``, after the
partition's report had been written):

SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, faults and record
not applicable), in 57 minutes, DRC the last check to finish.

==============================  ================  ==========================
Figure                          Limit             After the third ECO
==============================  ================  ==========================
setup, func, SS / TT / FF       0                 +6.3 / +164.7 / +212.7 ps
hold, func, SS / TT / FF        0                 +27.1 / +22.5 / +11.3 ps
setup, shift, SS / TT / FF      0                 +362.3 / +453.6 / +493.1 ps
hold, shift, SS / TT / FF       0                 +34.6 / +22.9 / +11.3 ps
slew, SS / TT / FF              320 ps            314.0 / 266.7 / 258.0 ps
clock pin slew, TT              60 ps             24.7 ps, 0 of 4,651 pins
port skew, core_clk, SS         47.05 ps          13.1 ps
static drop VDD / VSS           2.5%              1.01% / 1.28%
power (workload, SS)            --                79.1 mW
DRC, LVS                        clean             pass, pass
==============================  ================  ==========================

The worst SS slew is the output of ``place9028``, another driver of a long
net from the south strip to a partition input; the driver outputs of those
nets read 295 to 314 ps at SS (``openroad`` on the final database, SS view
alone), so a later reroute must be read again for slew. The worst setup
path at SS ends at ``u_regs.g_port[1].write_q[16]``, as after the second
ECO.

Not done
--------

The corrected order of ``make signoff`` (the tile's sign-off after the
partition's) has been run as its parts, the partition's run of the
``make signoff`` above and then this whole run of the tile, not yet as one
command. The tile's hand-off views were rewritten from this final database
(``make tsu_tile-handoff``).

Own checks on the final databases
---------------------------------

All from the same ``make signoff`` (build/signoff/checks.log and
build/checks/).

- Floorplan check: both levels pass (24 and 29 items, 0 failed).
- Four-state reset simulation: 86 passed, 0 failed.
- Trunk report (SS, flat netlists with extracted parasitics): 29 passed,
  0 failed. core_clk insertion 549.6 ps (limit 595) and skew 97.9 ps
  (limit 100): late ``u_sram1.u_ram/clk``, early
  ``u_regs.g_port[1].rx_latency_q[53]`` (configuration stop port1), 9.1 ps
  of shared path. Late arrival by region in ps:

  ===================  ========  =========  ===========  ===========
  Region               Sinks     Min late   Max late     Second ECO
  ===================  ========  =========  ===========  ===========
  region west          3,332     513.8      541.1        515.0-540.6
  region port0         697       512.1      543.5        511.0-542.6
  region port1         580       514.8      549.6        515.1-551.5
  region port2         577       507.8      544.2        507.4-544.1
  region port3         587       518.1      541.1        518.7-542.1
  partitions 0 to 3    4 x 303   522.7      544.2        522.9-544.1
  all sinks            5,773     507.8      549.6        507.4-551.5
  ===================  ========  =========  ===========  ===========

  Gated share 86.1% (4,968 of 5,769); port gate enables +406.6 to
  +423.7 ps; configuration gate enable +42.4 ps; rx_clk 189.7 to 190.9 ps
  and 35.9 ps, tx_clk 291.8 to 339.2 ps and 32.1 to 32.3 ps.
- Flat timing (tile and four partition netlists with their SPEF): 126
  passed, 0 failed. Worst setup / hold per clock in ps:

  ===========  =================  =================  =================
  Clock        func SS            func TT            func FF
  ===========  =================  =================  =================
  core_clk     +6.3 / +18.5       +162.6 / +15.7     +219.7 / +6.9
  hclk         +464.5 / +38.3     +578.1 / +23.2     +636.6 / +15.0
  rx_clk_0..3  +108.9 / +35.9     +232.7 / +21.6     +303.8 / +11.4
  tx_clk       +110.6 / +35.4     +234.1 / +19.8     +305.1 / +9.5
  ===========  =================  =================  =================

  The worst SS setup ends at ``u_regs.g_port[1].write_q[16]``, the worst FF
  hold on core_clk at ``u_port3/u_rx_fifo.rd_valid`` (+6.9 ps; +7.9 ps
  after the second ECO). In ``shift`` the worst is +108.9 / +34.6 ps at SS,
  +232.7 / +19.8 ps at TT and +303.8 / +10.2 ps at FF.
- Scan shift: 99 passed, 0 failed, all 96 chains of both levels (4,635
  scan flops at the tile, 7,277 in each partition).
- SLVT share: partition 4.9% (2,231 of 45,363 cells), tile 3.3% (1,201 of
  36,820).
