.. ====================================================================
.. rebuild.rst
.. Both levels rebuilt from an empty build with the S6 RTL and the
.. self-balancing tile flow
.. ====================================================================

Rebuild from an Empty Build
===========================

This run built both levels from an empty build folder, with the RTL of
commit ea4225d (review row S6 fixed) and the tile flow of commit 40c5567,
in which the repair runs of the former ECO sit between global and detailed
routing, the tile is detail-routed once, and the core clock is trimmed on
the routed database by a computed stage. It was run as the stages of ``make
signoff`` one after another (the partition's flow as one ``make
tsu_port-finish``, then each tile stage), not yet as one ``make signoff``.
Thread counts were those pinned in the flow makefiles: 12 for every stage of
both levels and 4 for the partition's views.

Why
---

The former tile ECO named generated instances (``eco_steps.txt``,
``eco_swaps.txt``), the tile was detail-routed twice, the recorded reroute
ran at another thread count than ``make signoff``, and review row S6 was
open in the RTL. Each of these stood between the committed files and a
repeatable closure.

Stage times
-----------

Wall-clock times from ``build/signoff/stages.log`` and the flow's logs. The
partition's sign-off ran beside the tile's flow at ``-j 3``.

The following table gives each stage's wall-clock time. The partition's
flow ran as one ``make tsu_port-finish`` (stage times from its logs).

==================================  ==========  =================================================
Stage                               Time        Note
==================================  ==========  =================================================
partition, synthesis                3.6 min
partition, floorplan                2.0 min
partition, placement                6.7 min
partition, clock tree               4.3 min
partition, global route             7.0 min
partition, detailed route           41.6 min    peak 15.4 GB
partition, fill and final report    3.2 min
partition views for the tile        2.9 min     one session a corner, 4 threads
tile, synthesis                     1.5 min
tile, floorplan                     3.1 min
tile, placement                     8.4 min
tile, clock tree and balance        5.4 min
tile, global route and four runs    29.7 min    23.8 min global route, balance and repair
tile, detailed route and trim       98.7 min    one detailed route, 0 violations at the end
tile, final stage                   9.7 min
hand-off views                      2.5 min
partition sign-off                  23.5 min    third run, ``-j 10``
tile sign-off                       54.3 min    ``-j 12``
==================================  ==========  =================================================

From an empty build to the hand-off views the stages take 231 minutes. With
the partition's sign-off beside the tile's flow, as ``make signoff`` now
runs it, the tile's sign-off follows the hand-off views, so one ``make
signoff`` would take about 4 h 50 min. The tile's one detailed route is the
longest stage; the former flow routed the tile twice (1 h 40 min, then
1 h 30 min in the ECO).

The run was not one command. The tile's route stage ran three times on the
same detailed route: first with the trim stage as committed in 40c5567,
which left the tile's own setup at 0.0 ps; then with a setup and hold floor
for its clock swaps (a459f5e), whose log showed that the routed database
before any swap already read 0.0 ps; then once more after a setup step
(``repair_timing -sequence vt_swap``) had crashed OpenROAD in
``grt::GlobalRouter::addDirtyNet`` and was taken out again. The partition's
sign-off ran three times: the first passed, and its report was emptied by a
stray ``make -n signoff`` (make runs the recipe lines that call make, and
that line also started the sign-off); the second failed ``mutants`` (25 of
30, 2 proved equivalent, against 26 of 30 with 3 in the first), with mutant
1 (``rtl/tsu_tap.sv:64``, the match of block type 0x99 stuck at 0) among
the survivors; the third passed (27 checks), at ``-j 10`` on a quieter
machine, without mutant 1 among its survivors. The same draw gave two
verdicts, so the mutant check of the partition depends on the machine's
load, and mutant 1 needs a bench case that kills it outright (a frame that
ends in a 0x99 block inside the header window).

Partition
---------

Synthesis gave 41,595 cells (41,638 before the RTL change). The final
netlist holds 45,363 cells. Sign-off (``signoff run signoff/tsu_port.toml
-j 3 --record``), its last lines:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 3340 s
   SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The new crossings of the core reset handshake (done flag, two stages;
acknowledge, four stages) pass the crossing check. The following table
compares the partition with its previous sign-off (``port_final.rst``).

============================  ==============  ==============
Figure                        Before          This run
============================  ==============  ==============
setup, func SS                +32.3 ps        +20.0 ps
hold, worst corner (FF)       +10.2 ps        +7.8 ps
static drop, worst rail       0.34%           0.32%
power, workload at SS         12.15 mW        12.21 mW
die area                      10,594 um2      10,594 um2
mutants, all and control      27/30, 19/20    26/30, 19/20
============================  ==============  ==============

The worst setup path is now ``rx_tag_ready`` into the read data register of
the receive FIFO, whose load enable takes the done flag. The worst hold is a
scan path inside the receive FIFO's storage at FF.

Tile
----

The tile's synthesis gave 26,821 cells without its macros. Global routing
with slew repaired 30% clear left little for the four runs that follow it:
the first split one clock leaf and two nets, and buffered no partition
output; the second repaired 12 setup and 3 hold endpoints; the shift runs
added 17 hold buffers for 6 endpoints at FF and found none at SS. The one
detailed route went from 12,221 violations to 0 in 1 h 36 min at 12
threads (12,221, 2,012, 1,372, then 29, 7, 6, 6 and 0).

The trim stage read a spread of the core clock arrivals of 45.1 ps (its own
model: the tile's netlist with extracted parasitics, the partitions by
their views) and brought it to 32.4 ps with 12 swaps: the partition feeds of
ports 0 and 1 and their taps to SLVT, two leaf buffers of the configuration
stop at port 2 to RVT, and five west leaf buffers and two balance cells to
SLVT. No driver had a pin over 300 ps of slew, so no slew swap was made.

The final database has 36,445 cells besides the partitions and SRAMs, 53,046
um2 of design area (55%) and the die of 494.64 x 197.10 um (97,494 um2
against the goal of 97,500). Its own timing in the final stage read setup
0.0 ps (``u_regs.cfg_reload_interval[13]``, core_clk) and hold +5.1 ps. The
routed database read the same setup before any swap, so the margin was lost
between the estimates of the global routes, on which the repair met +10 ps,
and the extracted routes.

Trunk report (``make check-trunk``, flat netlists with extracted
parasitics, SS):

.. code-block:: text

   all core_clk sinks       5813     427.0     496.1     541.7     513.7     105.3
   skew pair: late u_port2/u_rx_fifo.rd_data[6]$_DFFE_PP_/CLK, early u_regs.g_port[2].tx_latency_used_q[6]$_SDFFE_PN0P_/CLK, shared-path credit 9.4 ps
   PASS  core_clk insertion 541.7 ps (max late, 5809 flops and 4 SRAMs; limit 595)
   FAIL  core_clk skew 105.3 ps over the top and all partitions (limit 100)
   PASS  gated share 85.5% (4968 of 5809 core_clk flops behind the five gates; limit 85%)

The skew misses by 5.3 ps. The late end is a register inside partition 2
(541.7 ps), the early end a configuration flop at the port 2 stop (496.1 ps
late, 427.0 ps early). The trim's model put the partitions' gated sinks at
526.8 ps at most: it adds the insertion that the partition's view gives
inside, while in flat timing the partition's registers arrive up to 15 ps
later, since the edge at the partition pin is slower than the view assumes.
So the trim balanced against a partition that it read early. The fix is to
give the trim stage the flat arrivals (both netlists with their extracted
parasitics, as the trunk report reads them), and with them to slow the
configuration stop at port 2 by about 8 ps.

Tile sign-off (``signoff run signoff/tsu_tile.toml -j 12 --record``), 54.3
min, its main lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        48 of 48 items passed, 180 s
   PASS  crossings    15 of 15 items passed, 282 s
   PASS  bench        21 of 21 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 722 s
   PASS  power        9 of 9 items passed, 754 s
   PASS  ir           2 of 2 items passed, 1191 s
   FAIL  lvs          6 of 7 items passed, 1226 s
           fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 487.914 59.823 um, ...
   PASS  clocks       31 of 31 items passed, 2060 s
   PASS  mutants      2 of 2 items passed, 2304 s
   FAIL  routing      5 of 21 items passed, 2423 s
           fail rules/Min_Area/M2: 26936 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL tsu_tile (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

DRC failed on the same cause (23,878 of V1.M2.EN.2, 358 of M2.S.6, 2,283 of
M3.S.6 and a few others). The other figures: setup +0.012 ps (func SS) and
hold +16.5 / +13.2 / +5.1 ps (func SS / TT / FF), +1.8 / +4.8 / +2.9 ps
(shift, all at ``scan_in[68]`` to ``u_regs.g_port[0].match_key_q[24]/SI``);
slew worst 266.7 ps at SS, 256.6 ps at TT, 261.5 ps at FF (limit 320 ps),
where the former flow read 314.0 ps at SS; clock pin slew 29.6 ps at TT;
port skew of core_clk 14.9 ps at SS; static drop 1.02% VDD and 1.28% VSS;
power 79.34 mW at SS.

The trim stage read the routed database, extracted its parasitics in the
same session and then wrote the database. The extraction drops the wires'
patches, so the written database lost every minimum-area patch, and the
GDS, written from it, lost the shapes that the checks then missed. The
detailed route itself ended with 0 violations. Commit 04187f7 moves the
extraction into a session of its own that writes no database; that fix has
not yet been through sign-off.

An earlier start of the tile's sign-off failed ``crossings``: the entry for
the bus chain's last flop named ``u_regs.ahb_hresp``, and the stitching by
place had made ``u_regs.ahb_hreadyout`` the last flop. The entry now names
any flop of the register block (commit 2f28bd8), and the crossings passed.

The own checks on this database: floorplan (both levels), SLVT share (5.3%
and 3.4%), scan shift (99 passed), the four-state reset simulation (86
passed), the hand-off read-back (both levels, both modes) and flat timing
124 of 126. Flat timing's misses are the trunk report's skew above and a
``shift`` hold of -0.9 ps at TT at ``u_regs.g_port[0].match_key_q[24]/SI``
(``gclk_cfg``); the ``shift`` hold repair runs at FF and SS only. The worst
flat figures in ``func`` are setup 0.0 ps (core_clk, SS) and hold 5.1 ps
(core_clk, FF).

Not run
-------

- ``make signoff`` as one command; the stages ran one by one and three of
  them more than once, as above.
- The trim stage with flat arrivals, and the setup step on the routed
  database, which crashed and was taken out.
- The cause of the seven M2 shapes that the tile's sign-off found in the
  database and not in the GDS was not looked for.
- A hold repair of ``shift`` at TT; flat timing found -0.9 ps there.

Pictures
--------

``rebuild.png`` shows the routed tile without filler and taps: the
partitions, the SRAMs, the placed cells of the strip, and the core clock
trunk and gates highlighted (faintly). ``rebuild_port.png`` shows the
routed partition. The excerpts are in ``rebuild_excerpts.txt``.
