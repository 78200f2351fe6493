.. =====================================================================
.. integration.rst
.. Papeete-TSU chip integration notes
.. =====================================================================

==============================
Papeete-TSU Integration Notes
==============================

Papeete-TSU is delivered as one hard macro, ``tsu_tile``, which the chip
places 32 times, once for each group of four 200GbE ports. The tile contains
four instances of the hardened port partition ``tsu_port`` and four
``fakeram_256x128`` SRAMs. The chip sees only the tile's pins, its abstract
and its timing views. What is seen at the pins and registers is defined in
the interface specification. These notes give what the chip needs to place,
clock, reset, test, power and time the tile. Figures come from the run named
in the README's targets table.


1 Views
=======

``make handoff`` writes the views of both levels from their final databases
under ``build/handoff/tsu_port`` and ``build/handoff/tsu_tile``, with
``build/handoff/manifest.txt``, which names each file, its view, its corner
or mode, the stage it came from, its size and the commit. The following
table lists the views of each level.

========================================  ==========================================================================
File                                      View
========================================  ==========================================================================
``LEVEL.gds``                             layout; the tile's has the partitions merged, the SRAMs stay empty cells
``LEVEL.lef``                             abstract, pins and obstructions on M1 to M7 (M1 to M6 for the partition)
``LEVEL_slow.lib``, ``_typical.lib``,      timing model at SS, TT and FF, each written in a session with that
``_fast.lib``                             corner alone, from an SDC without driving cells on the inputs
``LEVEL.v``                               netlist without physical cells
``LEVEL_physical.v``                      netlist with filler, tap and decap cells and supply pins
``LEVEL.spef``                            extracted parasitics; the kit's RC rules have one corner, used at all three
``LEVEL.func.sdc``, ``.shift.sdc``        constraints of both modes, as committed in ``constraints/``
========================================  ==========================================================================

A view written with several corners loaded carries the slow clock-to-output
into the fast view and hides hold misses at the level above, so each Liberty
view comes from a session of its own. The SRAM has a typical model only, so
every figure on its paths, and every figure of the tile that rests on the
partition's abstract, is an estimate.

``make check-handoff`` reads every view back: the pins of the LEF, of each
Liberty view and of the GDS labels must be the same, and the netlist must
link and take its SPEF and each mode's SDC without a warning. ``make
signoff`` runs it after ``make handoff``. Each view is rebuilt from a clean
checkout by ``make handoff``, which runs the flow of both levels first where
its results are missing.


2 Placement and Pins
====================

The tile is a rectangle of 494.64 um x 197.10 um with its pins on all four
edges. The four partitions sit in a row under the north edge and the SRAMs
and the top's logic in the strip below them. Signals route on M1 to M7; M8
and M9 carry power only, and the chip's signal routing may cross the tile on
M8 and M9 between the power straps. The following table gives the pins by
edge.

=======  =====  ============================================================================================
Edge     Layer  Pins, in order
=======  =====  ============================================================================================
north    M5     per port, west to east: ``rx_tap_*_N``, ``tx_tap_*_N``, ``rx_clk_N`` and ``rx_rst_n_N``,
                each pin directly over the partition pin on its net; ``tx_clk`` and ``tx_rst_n`` at the
                centre, 0.96 um apart
south    M5     ``rx_tag_*_N`` under the partition pin on its net; ``core_clk`` at the southwest corner
west     M4     from the south: ``scan_en``, ``scan_in[*]``, ``scan_out[*]`` between 2 um above the core and
                50 um; then ``core_rst_n``, ``tod_load_strobe``, ``tod_load_value[*]`` up to 4 um below
                the north edge, evenly spread
east     M4     ``hclk``, ``hresetn``, ``ahb_*``, evenly spread over the strip
=======  =====  ============================================================================================

Pins on the west and east edges are spread evenly on a multiple of the
0.048 um track pitch. Bus bits follow in dictionary order.


3 Clocks
========

The tile has seven clocks, each asynchronous to the others. The chip drives
each from a pin of the tile, and every crossing inside the tile is bounded
and synchronized, so the chip needs no relation between them. The chip must
plan for the insertion delay from each pin to the registers, which the
following table gives at SS from the trunk report of the release run
(``runs/release.rst``).

========  ========  ==================================================================================
Clock     Period    Insertion and skew at SS
========  ========  ==================================================================================
core_clk  0.941 ns  543.3 ps to the latest register or SRAM of the top and the partitions, 436.3 ps
                    earliest (early arrival), skew 97.6 ps (limits 595 ps and 100 ps); the SRAMs'
                    clock pins 521.5 to 523.8 ps (late arrival)
rx_clk_N  1.280 ns  187.4 to 188.8 ps from the tile pin to the partition's registers, 32.5 ps of skew
tx_clk    1.280 ns  286.2 to 314.8 ps, depending on the partition (ports 1 and 2 lowest), 32.4 to
                    32.5 ps of skew in each
hclk      4.000 ns  the bus side of the register block only
========  ========  ==================================================================================

The core clock runs as a trunk on M6 and M7 from the southwest corner along
the strip, with a tap in each of five regions (west and the four ports). A
clock gate at each tap feeds the gated branches of its region, and the
configuration registers take their clock from a gate at the west tap. The
port budgets below refer to the mean arrival of the clock at the registers
of each interface. The trunk report (``make check-trunk``) gives the
latency per region, per partition and of the SRAMs, the worst pair and its
shared path, the gated share and each gate enable's slack.


4 Resets
========

Each domain has its own active-low raw reset (``core_rst_n``, ``rx_rst_n_N``,
``tx_rst_n``, ``hresetn``), asserted asynchronously and released inside the
tile through a two-stage synchronizer. Every reset pulse must be at least
16 ns long, so that ``hclk``, the slowest clock that must see it, samples it
on three edges. ``core_clk`` and ``hclk`` must run during their own resets.
A port clock may stop at any time, also through a core reset.

The resets need no order: a reset of one domain alone is allowed at any
time. The following table summarizes what each does; the interface
specification, section 10, gives the full rules and the first cycle after
each release.

==============  ===============================================================================================
Reset           Effect
==============  ===============================================================================================
``core_rst_n``  every register (all directions disabled), the master time of day (invalid), the transmit
                FIFOs, the crossing FIFOs' contents; every direction drops its results and clears ``ts_valid``
``rx_rst_n_N``  receive direction of port N; its crossing FIFO is emptied
``tx_rst_n``    transmit directions of all four ports; the crossing FIFOs are emptied, stored records kept
``hresetn``     bus side of the register block; registers kept, a write in flight performed once or not at all
==============  ===============================================================================================

After power-up the chip asserts all resets together, with ``core_clk`` and
``hclk`` running, for at least 16 ns.


5 Port Timing
=============

The port budgets below are the chip's side of each interface in ``func``.
They count from the mean arrival of the clock at the tile's registers on
that interface. The tap input registers sit inside the partitions, so the
tap budgets count from the clock at each partition's ``rx_clk`` or
``tx_clk`` pin instead. The tile meets hold there with a minimum input delay
of 0 by two or three HB4 delay cells in front of every tap pin of a
partition. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
10 fF.

==============================  ========  =============  ==============
Interface                       Clock     Input delay    Output delay
==============================  ========  =============  ==============
rx and tx taps (north)          port      510 ps         --
rx tag streams (south)          core_clk  380 ps ready   380 ps
time-of-day load (west)         core_clk  520 ps         --
AHB-Lite (east)                 hclk      2.0 ns         2.0 ns
scan (west, ``shift`` only)     every     2.0 ns         2.0 ns
==============================  ========  =============  ==============

In ``shift`` every clock pin runs at 5.0 ns with 150 ps of setup
uncertainty, and the functional ports keep the budgets above. The raw
resets are timed to every clock with no hold requirement, since each enters
a reset synchronizer.


6 Test
======

Scan uses SDFHx1 flops without reset, so every chain inverts at each flop.
In ``shift`` the chip holds ``scan_en`` at 1 for the whole shift, every
clock pin runs at 200 MHz, and the scan ports have the 2.0 ns budgets of the
table above. The tile has 80 chains, each from ``scan_in[i]`` to
``scan_out[i]``: chains 16N to 16N+15 run inside partition N, and chains 64
to 79 run in the top's own logic. Each chain holds flops of one clock domain
only, at most 600 of them, so a shift of 600 cycles at 200 MHz (3 us)
loads every chain. Reset synchronizers, data synchronizers and the
asynchronously cleared pointer flops of the crossing FIFOs are not scanned.
The chain order and the inversion of every flop are written by the flow to
``scan_chains.txt`` in each level's build folder, and ``make
check-scan-shift`` shifts a pattern through every chain of both levels.


7 Power
=======

The tile's supplies are VDD and VSS on M9 straps, fed from bumps. The static
drop limit of 3% per rail is shared out as 0.5% inside a partition and 2.5%
at the top; the chip must keep its own drop to the bumps outside that. The
top's figure assumes each rail's bumps on its own 50 um grid, the VDD and
VSS grids offset by half a pitch in x and y, and a 16 um square bump, with
each SRAM, counted at 6 mW, under a VDD and VSS bump pair. The bump
positions used for the tile's drop analysis are generated by
``flow/tsu_tile/bumps.tcl`` (``make tsu_tile-bumps``). The tile's power at
the sustained workload and its static drop are given in the README's targets
table.


8 Open Items
============

The README lists what is open for the release, with the run that shows it.
