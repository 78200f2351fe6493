.. =====================================================================
.. specification.rst
.. Papeete-TSU design, clocking, floorplan and targets
.. =====================================================================

=========================
Papeete-TSU Specification
=========================

Papeete-TSU is the PTP timestamp and event-classifier tile of a 25.6 Tb/s
switch. One tile serves a group of four 200GbE ports, and the chip carries 32
tiles. For each port the tile taps the 256-bit receive and transmit PCS words,
finds the start of every frame, stamps it with the port's time of day, parses
the first 96 bytes of the frame for PTP and passes a 128-bit result into the
1.0625 GHz core clock. Receive results leave the tile as rx tags. Transmit
results for PTP event messages are stored in one SRAM FIFO per port, where the
host finds them by sequenceId over AHB-Lite. What is seen at the ports and
registers is defined in the interface specification.

The tile is built on ASAP7 at two levels. The port partition ``tsu_port`` is
hardened once and placed four times. The top ``tsu_tile`` holds the four
partitions, four SRAM macros, the master time of day, the transmit timestamp
FIFOs, the register block and the core clock trunk.

The RTL is frozen at commit ea4225d. It replaced the RTL of commit 4dcb51f
after the freeze for review row S6, the core reset through a stopped port
clock (section 1.3).


1 Clocks, Modes and Resets
==========================

1.1 Clocks
----------

All clocks are asynchronous to each other, and the SDC names each clock after
its port. The following table lists them with their functional period and
setup uncertainty, which is 3% of the period. Hold uncertainty is 8 ps on
every clock.

=============  =======================  ========================  =========  ===========  ==================================================
Clock          Tile port                Partition port            Period     Setup unc.   Contents
=============  =======================  ========================  =========  ===========  ==================================================
core           ``core_clk``             ``core_clk``,             0.941 ns   28.3 ps      master ToD, FIFO read sides, transmit FIFOs, SRAMs,
                                        ``core_gclk``                                       registers
receive        ``rx_clk_0`` to ``_3``   ``rx_clk``                1.280 ns   38.4 ps      rx tap, rx ToD counter, rx parser, FIFO write side
transmit       ``tx_clk``               ``tx_clk``                1.280 ns   38.4 ps      tx tap, tx ToD counter, tx parser, FIFO write side
bus            ``hclk``                 none                      4.000 ns   120 ps       AHB-Lite slave, bridge bus side
=============  =======================  ========================  =========  ===========  ==================================================

Every path between clocks and from every asynchronous input is bounded by a
``set_max_delay`` of 0.941 ns, the shortest period, with its hold check
removed. The bound keeps every crossing within one core cycle, which the
latency count of section 3.3 relies on.

1.2 Modes
---------

There are two modes. In ``func`` the test control ``scan_en`` is 0 and the
clocks run at the periods above. In ``shift`` ``scan_en`` is 1 and every
clock pin runs at 5.000 ns with 150 ps of setup uncertainty.

1.3 Resets
----------

Every clock domain has its own raw active-low reset (``core_rst_n``,
``rx_rst_n_N``, ``tx_rst_n``, ``hresetn``) and a two-stage reset synchronizer
with asynchronous assertion and synchronous release. Datapath flops use
synchronous resets from the synchronizer output, because no ASAP7 scan flop
has an asynchronous reset. A reset of one domain clears only that domain's
state.

The two crossing FIFOs of each partition and the bus bridge follow one rule:

- The pointer, handshake and pointer synchronizer flops of each side are
  cleared asynchronously by that side's own synchronized reset (unscanned
  ``DFFASRHQNx1``), so a side whose clock has stopped still clears.
- Each side also synchronizes the other side's raw reset in two stages. While
  that copy is asserted the side blocks (no read, write or bridge access,
  outputs idle) and clears its own pointer and handshake flops synchronously.
- Pointer synchronizers have three stages, one more than the reset
  synchronizers, so the block always takes effect before a pointer jump
  caused by the other side's asynchronous clear can be seen.
- No flop of a running domain is cleared asynchronously by another domain's
  reset.
- A core reset also clears the read side's done flag of each crossing FIFO.
  The read side stays empty until the write side has seen the flag low,
  cleared its pointer and acknowledged, and the write side blocks until it
  sees the flag set again. A core reset through which a port clock was
  stopped therefore still discards every entry written before it, once the
  clock restarts. The acknowledge synchronizer has four stages, one more than
  the pointer synchronizers, so the cleared write pointer is seen first.
- Until that handshake ends, the port direction drops its frame state and
  holds ``ts_valid`` low, as a disabled direction does, so that no frame
  stamped with a time of day from before the core reset gives a result.

Every reset pulse is at least 16 ns long, so that the slowest observing clock
(``hclk``) samples it on at least three edges. Every regional core clock gate
is open while the core reset is asserted, so that the synchronous resets
behind it take effect. A bank gate opens on a reset only where its flops have
one (section 6.1).


2 Units
=======

The design is written one module per file. The following table lists the
units with their level and function. Section 2.1 gives their size as built.

====================  ==============  ========================================================================
Unit                  Level           Function
====================  ==============  ========================================================================
``tsu_port``          partition       one port, both directions
``tsu_tap``           partition, x2   tap input register, /S/ and /T/ detection per column
``tsu_tod_counter``   partition, x2   port time of day, stepped by the period and reloaded from the top
``tsu_capture``       partition, x2   time of day latch and timestamp sum
``tsu_parser``        partition, x2   header window alignment and layered parser
``tsu_result``        partition, x2   rx tag or tx record assembly
``tsu_cdc_fifo``      partition, x2   8-entry Gray-pointer FIFO into the core clock, with gate wake-up
``tsu_tile``          top             partitions, SRAMs, trunk and the top's own logic
``tsu_tod_master``    top             master time of day, rate adjust, west load, bus set, reload issue
``tsu_txfifo``        top, x4         transmit timestamp FIFO on one SRAM, sequenceId match, ageing
``tsu_regs``          top             AHB-Lite slave, bus to core bridge, configuration and status registers
``tsu_sram_256x128``  both            wrapper of ``fakeram_256x128``
``tsu_clock_gate``    both            wrapper of the kit's clock gate cell (``ICGx1_ASAP7_75t_R`` in the RTL), for
                                      the regional and bank gates
``tsu_sync``          both            data synchronizer, two or three stages
``tsu_reset_sync``    both            reset synchronizer, two stages
====================  ==============  ========================================================================

2.1 Size as Built
-----------------

The plan estimated about 24,000 cells for the partition and 13,000 for the
top's own logic, about 109,000 placed cells in all. The following table gives
the synthesized cells of each unit, from a synthesis with the flow's settings
that keeps the hierarchy (``SYNTH_HIERARCHICAL = 1``), made for this count
only. The flow synthesizes each level flat, which merges logic across units:
41,595 cells for the partition and 26,821 for the top, without its macros.

====================  ======  ==========  ===========  ==========================================================
Unit                  Count   Cells       Area (um2)   Main cause of the size
====================  ======  ==========  ===========  ==========================================================
``tsu_parser``        2       13,343      1,739.7      96-byte header window with its layer selects
``tsu_cdc_fifo``      2       12,390      1,607.4      2,048 storage flops, each behind a hold multiplexer, and
                                                       the 8-to-1 read multiplexer
``tsu_tod_counter``   2       8,352       989.9        96-bit counter with three sums, phase error and reload
``tsu_capture``       2       6,672       871.1        latched time of day and timestamp sum per start slot
``tsu_tap``           2       2,133       318.5        tap input register and per-column detection
``tsu_result``        2       856         103.4        two-entry queue and assembly
synchronizers         22      202         39.2         ``tsu_sync`` and ``tsu_reset_sync``
``tsu_port`` (own)    1       23          1.9
partition, total              43,971      5,671.1
``tsu_regs``          1       17,789      2,200.9      configuration and status registers of four ports, each
                                                       behind a hold multiplexer, and the read multiplexer
``tsu_txfifo``        4       6,424       779.7        search, ageing and pointers around each SRAM
``tsu_tod_master``    1       3,911       534.9        96-bit master time, rate adjust and load
other top units       14      67          10.1         synchronizers, clock gates and the top's own cells
top's own logic               28,191      3,525.6
====================  ======  ==========  ===========  ==========================================================

The counts in this section are those of release 1.0. With the bank gates of
section 6.1, the flow's flat synthesis gives 30,492 cells for the partition
against 41,595, and 17,926 for the top's own logic against 26,821. The
partition has 7,397 flops against 7,393 and the top 4,723 against 4,651, the
difference being the reload handshake of section 4, and the clock gates
number 52 and 110 against 0 and 5.

The flip-flops without an enable pin (SDFHx1, the scan flop) take a
multiplexer each to hold their value, which roughly doubles the cells of
every register file: the partition's final netlist holds 7,277 scan flops
and 112 unscanned flops with asynchronous clear. Placement, the clock trees
and repair add cells at both levels. The following table gives the final
netlists by kind of cell, counted by instance name and cell type, without
filler and tap cells.

=================================  ==========  ==========  ==========================================================
Kind of cell                       Partition   Top         Note
=================================  ==========  ==========  ==========================================================
logic from synthesis               31,462      17,674      the hold multiplexers among it
flip-flops, latches, clock gates   7,393       4,656       7,277 scan flops in the partition
tap hold delay cells (HB4)         --          4,503       two or three in front of every tap pin of a partition
hold buffers                       3,681       3,736       repair at the fast corner, both modes
port buffers                       1,134       2,870       every port of the level; the top's include the
                                                           buffers at the partitions' pins
repair buffers                     889         2,412       slew, capacitance and setup; the top's mostly
                                                           between the south strip and the partitions
clock tree                         772         429         tree builder's buffers below the taps
trunk, taps, branch roots          --          33          core clock trunk
balance cells                      --          132         delay chains of the tap balancing
other                              32          --          scan ports' buffers
total                              45,363      36,445
=================================  ==========  ==========  ==========================================================

With four partitions, the tile holds 4 x 45,363 + 36,445 = 217,897 placed
cells (``runs/rebuild.rst``), against the plan's estimate of about 109,000.
No cell was added to reach a size and no function was cut: the difference
comes from the hold multiplexers in front of every register with an enable,
the tap delay cells, the hold buffers of the fast corner and the repeaters
between the strip and the partitions.


3 Data Path
===========

3.1 Pipeline
------------

Both directions of a port use the same pipeline. The following table counts
port clock edges, with the tap input register loaded at edge 0 and W the edge
that loads the word ending the header window.

============  ==========================================================================================
Edge          Stage
============  ==========================================================================================
0             tap input register
1             start detect per column, port time of day latched
2 to 4        timestamp sum of latched time, column offset, latency constant and AM correction
1 to W        header window aligned to the DA by column and parsed layer by layer as words arrive
W+1 to W+5    last field selects, result assembly, crossing FIFO write
============  ==========================================================================================

Start detect and the time of day latch finish in the cycle after the input
register, as the architecture of the switch fixes. The FIFO write happens by
edge W+5 for every allowed header stack, also for back-to-back 64-byte frames
and a start in the same word as the previous frame's end.

3.2 Parser
----------

Every header layer after the Ethernet header starts at a byte offset of 2 mod
4. The Ethernet header is 14 bytes, and VLAN tags, MPLS labels, IPv4 headers
(IHL x 4), IPv6 headers (40) and UDP headers (8) are all multiples of 4 bytes.
Each field select is therefore a multiplexer over at most 32 positions of the
1,024-bit window instead of 128, which is what lets each select fit in one
1.28 ns cycle.

The layers are resolved in four dependent selects, each registered one-hot
before the next use:

1. The VLAN depth, by comparing the types at bytes 12, 16 and 20 in parallel.
2. The MPLS depth, by comparing the bottom-of-stack bits at their five fixed
   candidate positions (bytes 16 to 32 in steps of 4).
3. The IP header, its kind and, for IPv4, its length and protocol.
4. The PTP header offset, from which messageType, domainNumber and sequenceId
   are taken.

The deepest stack (two VLAN tags, three labels, IPv6, UDP) places sequenceId
at bytes 112 and 113. The header window depth is the parameter HEADER_BYTES,
a multiple of 8 from 96 to 160, planned at 128 and set to 96 after trial
synthesis. The trial synthesis of the partition gave 41,430 cells at 96 bytes,
43,045 at 128 and 43,702 at 160, so 96 comes nearest the planned 24,000 cells.
At 96 bytes IPv6 is parsed only directly after the Ethernet header, and every
IPv4 stack without options is parsed. The depth changes only the deepest stack
parsed, not the throughput.

3.3 Crossing FIFOs and Latency
------------------------------

Each direction writes an 8-entry Gray-pointer FIFO in its port clock, read in
the core clock. The read side runs on the port's gated clock and wakes its
gate through ``core_gate_en``. An rx tag must be taken at most 7 rx clock plus
5 core clock periods after the edge that loads the word ending its header
window:

.. math::

   7 \times 1.280\ \mathrm{ns} + 5 \times 0.941\ \mathrm{ns} = 8.960 + 4.705 = 13.665\ \mathrm{ns}

The following table counts the planned path with the gate closed, which is
the worst case.

========================================================  ==============  ============
Step                                                      Clock           Worst time
========================================================  ==============  ============
field selects, result, FIFO write (edges W+1 to W+5)      ``rx_clk``      6.400 ns
write pointer reaches synchronizer stage 1                crossing        1.882 ns
synchronizer stages 2 and 3                               ``core_clk``    1.882 ns
``core_gate_en`` set, gate opens                          ``core_clk``    0.941 ns
output register loaded                                    ``core_gclk``   0.941 ns
tag taken with valid and ready high                       ``core_clk``    0.941 ns
total                                                                     12.987 ns
========================================================  ==============  ============

The crossing step is the 0.941 ns maximum delay plus up to one core period
before the next core edge. It fits within the two rx periods (2.560 ns) that
the bound leaves after edge W+5, and the five core periods that follow match
the bound's five. The margin is 0.678 ns.

The transmit FIFO stores at most one record per port every four core cycles
(3.765 ns), while back-to-back 64-byte event frames arrive every 3.36 ns (84
bytes with preamble and minimum gap at 200 Gb/s). The backlog grows by
1 - 3.36/3.765 = 0.1075 records per frame. The crossing FIFO and the output
register hold 9 records. The worst time from a FIFO write to its store is
9.41 ns (the 1.882 ns crossing, five core cycles to the output register and
the store, and three cycles of waiting for the store slot). The read pointer
needs up to 6.06 ns to return to the write side (0.941 ns plus four tx
periods). Together they keep 15.47 ns / 3.765 ns = 4.11 places in flight, so
(9 - 4.11) / 0.1075 = 45 frames are always absorbed. Even with no latency at
all, 9 places overflow after 9 / 0.1075 + 1 = 84.7 frames, so a burst of 85
frames always loses records. A dropped result sets the lost flag of the next
one, as the interface specification states.


4 Memories and Top Functions
============================

Each port has one ``fakeram_256x128`` behind ``tsu_sram_256x128``. The macro
is 16.72 um x 84 um, single port, with its pins on the left edge on M4. Its
Liberty model is typical only, so every SRAM timing figure is an estimate, and
sign-off counts it at 6 mW. The SRAM holds the port's tx records as a FIFO. A
record write has priority over the match search, and records arrive at most
one in four core cycles, which leaves three cycles in four for the search.
The taken mark is bit 0 (``ptp``) cleared in the stored word.

The master time of day runs on the free core clock. It adds a 32-bit period
and a signed rate adjust in 2\ :sup:`-40` ns every cycle. A reload of the port
counters holds ``tod_value``, ``tod_valid`` and the phase bound and shift of
``RELOAD_CTRL`` (``tod_phase_bound``, ``tod_phase_shift``) for at least 16 core
cycles, several periods of the slowest port clock, and marks it by changing
the toggle of each direction it serves, with that direction's step flag
beside it. Each direction synchronizes its toggle, captures the held values
on the synchronized edge and returns the toggle (``tod_rx_ack``,
``tod_tx_ack``), which the master synchronizes. The master serves a direction
only when it has returned its last toggle, and merges the requests that come
in the meantime, so the reloads that meet a stopped port clock become one,
which the direction takes when its clock restarts. A direction that has not
returned its toggle by the end of the hold gets one more reload once it has,
because the reload it took at its restart carried an old value, or one taken
while it changed. A direction returns its toggle only while its crossing FIFO
runs, so that this further reload comes when ``ts_valid`` can rise. After its
own reset a direction takes its toggle history from the synchronized value,
so its reset is never taken as a reload. Periodic reloads after the first are phase comparisons
that correct the counter by a programmed fraction of the error, which
averages the one-port-cycle sampling error of each reload. The first reload
after a reset, a step reload and a reload with a large error overwrite the
counter. The step flag lets a port tell a step of the master from sampling
error.

Configuration lives in core clock registers in ``tsu_regs`` and reaches the
partitions as static buses. A direction's configuration changes only while
that direction is disabled, and the enable crosses through a synchronizer.
The capture and the result use the configuration only while the synchronized
enable is high. The counter adds its period in every cycle, also while the
direction is disabled, so it loads the period on a gate that the
synchronized enable opens, and a constant in the direction's own reset. The
AHB-Lite slave carries each access into the core clock through a four-phase
level handshake.


5 Partition Ports
=================

The partition ``tsu_port`` has the ports in the following table. The
receive taps, ``rx_clk`` and ``rx_rst_n`` lie over the west half of its north
edge and the transmit taps, ``tx_clk`` and ``tx_rst_n`` over the east half.
All other ports lie on the south edge.

==============================  ===  =====  ==============  =====================================================================
Port                            Dir  Width  Clock           Notes
==============================  ===  =====  ==============  =====================================================================
``rx_clk``, ``tx_clk``          in   1                      port clocks
``rx_rst_n``, ``tx_rst_n``      in   1      async           raw resets
``rx_tap_data``, ``_sync``      in   256,8  ``rx_clk``      receive tap
``rx_tap_valid``, ``_am``       in   1      ``rx_clk``      receive tap
``tx_tap_data``, ``_sync``      in   256,8  ``tx_clk``      transmit tap
``tx_tap_valid``, ``_am``       in   1      ``tx_clk``      transmit tap
``core_clk``                    in   1                      free core clock
``core_gclk``                   in   1                      the port's gated core clock
``core_rst_n``                  in   1      async           raw core reset
``core_gate_en``                out  1      ``core_clk``    flop: a FIFO is not empty, an output is pending, or core reset
``rx_tag_data``, ``_valid``     out  128,1  ``core_gclk``   registered
``rx_tag_ready``                in   1      ``core_gclk``   
``tx_rec_data``, ``_valid``     out  128,1  ``core_gclk``   registered, event messages only
``tx_rec_ready``                in   1      ``core_gclk``   
``cfg_*``                       in   218    static          enables, periods, column steps, latencies, AM corrections
``tod_value``                   in   96     held            master value at the toggle change
``tod_phase_*``                 in   16,4   held            phase bound and shift of the reload
``tod_valid``                   in   1      held            master valid
``tod_*_step``                  in   1      held            step reload for the direction (``rx``, ``tx``)
``tod_*_toggle``                in   1      ``core_clk``    changes once per reload of the direction
``tod_*_ack``                   out  1      port clock      flop: the direction's returned toggle
``scan_en``                     in   1                      
``scan_in``, ``scan_out``       in   16                     chains stitched by the flow
==============================  ===  =====  ==============  =====================================================================


6 Clock Structure
=================

The core clock enters at the southwest corner and runs east along the top's
strip as a placed trunk of large buffers on M6 and M7, with double spacing.
Double width is not a legal M6 or M7 width in the technology LEF. The clock
trees below the taps route on M2 to M7 like signals, because held to M6 and
M7 their short nets detour. The trunk has one tap under each partition and
one at the west end. Each port gate
(``tsu_clock_gate``, test enable on ``scan_en``) sits at its tap. The
configuration registers are spread over the whole strip beside the
partitions they configure, so the configuration gate sits at the west tap
and drives a gated trunk of its own along the strip. Port gate N drives partition N's
``core_gclk``, SRAM N and the gated logic of ``tsu_txfifo`` N. The
configuration gate drives the configuration registers and the registers of
the master time of day that change only on an event (the load pipeline after
the west input register, the snapshot and the held reload value). The bridge's
command, decode, read and response registers sit behind bank gates on the
configuration gate's output (section 6.1). Only the master's accumulator, its
west input register and reload control, the bridge's request synchronizer,
stage flags and acknowledge, the status counters, the age tick counter, the
wake-up synchronizers and the gate enable flops stay on the free clock, the
transmit status counters through bank gates of their own. At least 85% of core
clock flops must sit behind a regional gate, and the share is measured on the
netlist by the project's own scripts.

Gate N opens when ``core_gate_en`` of partition N or the busy flop of
``tsu_txfifo`` N is high. The busy flop sits beside the gate and is high from
a match request, an accepted record or a pending age tick until the search,
every staged SRAM write and the age step are done. The configuration gate
opens for a pending bus access and while the master has a load, a snapshot or
a reload in flight. The register side's request is a flop on the free clock,
because it crosses the strip from ``tsu_regs`` at the east end to the gate at
the west tap. The master sits beside the gate, and its request is a flop as
well, so that the gate's enable comes from flops alone. Every gate is open
during core reset. Because each gate sits at its tap, an enable path loses
only the regional tree below the tap, about 150 ps (estimate), instead of the
whole trunk latency.

The following table gives the clock budgets at the slow corner with 5% OCV.

==========================  ===========================================  ==============================================
Clock                       Insertion from the tile pin                  Skew
==========================  ===========================================  ==============================================
``core_clk``                at most 595 ps, planned 480 ps nominal for   at most 100 ps over the top and all partitions,
                            every region                                 planned 50 ps nominal spread
``rx_clk_N``, ``tx_clk``    at most 350 ps                               at most 80 ps in each partition
==========================  ===========================================  ==============================================

The far corner of partition 3 lies about 470 um of trunk and regional tree
from the clock pin (estimate: about 390 um to its tap and 80 um into the
partition), so
the near regions receive balancing delay at their taps, and every region gets
the same nominal latency of 480 ps. The root is shared, and about 450 ps of
clock path between the root region and the far region is not. A 5% derate on
each side of that path costs 0.10 x 450 ps = 45 ps of skew, so the nominal
spread, balancing chains included, must stay within 50 ps to meet 100 ps.
Separate latencies from 430 ps to 520 ps would cost 1.05 x 520 - 0.95 x 430 =
137 ps. The latest late arrival is 1.05 x (480 + 25) ps = 530 ps, which leaves
65 ps below the 595 ps limit. Registers on port paths must lie within 5% of
the period of their clock's mean arrival. The rx tag output and ToD load input
registers are the tightest of these.

6.1 Bank Gates
--------------

A bank is a group of registers that load together on one enable and hold
their value otherwise. The kit's scan flop has no enable pin, so release 1.0
held every such register through a multiplexer and clocked it on every cycle.
Release 1.1 clocks each bank at both levels through a clock gate of its own
(``tsu_clock_gate``, test enable on ``scan_en``), which opens in every cycle
in which the bank loads. Every port sees the same values in every cycle as
before.

The run record of the 1.0 power breakdown (SS, at the workload) shows why.
Of the partition's 12.210 mW, the clock network takes 5.555 mW and the
register clock pins 5.638 mW (estimate), together 91.7%, while the hold
multiplexers take 0.027 mW (0.2%). The clock pins of the 2,048 FIFO storage
registers alone take 1.591 mW in each partition. Removing the multiplexers
therefore saves area but almost no power. The power is saved by the closed
gate, which stops the clock pins of its bank and the tree below it in every
idle cycle.

A register clock pin takes about 1.0 fJ per cycle (0.783 uW at 781.25 MHz),
and the clock pin of ``ICGx1`` 0.27 fJ with its enable low and 0.65 fJ with
it high (RVT, SS). A gate thus saves power even for a single register whose
enable is high in fewer than about half of the cycles. In area it pays from
two registers, since ``ICGx1`` takes 0.262 um\ :sup:`2` against
0.161 um\ :sup:`2` (partition) to 0.187 um\ :sup:`2` (top) of hold
multiplexer cells per register. A bank nevertheless holds at least 8 flops,
one byte. Below that a gate saves little, while every gate adds a root to the
clock tree, an enable path that must meet setup against the gate's clock
arrival, and a generated clock in shift mode (section 8).

A bank also holds at most 128 flops, so that the partition's gates drive at
most four leaf buffers (section 6.2), and the parser's window words are
gated per half word. The RTL's wrapper holds ``ICGx1``. The flow sizes every
bank gate of the top to ``ICGx2`` and every bank gate of the partition to
``ICGx5``. A bank gate drives the leaves or the root of its tree across the
bank, where ``ICGx1`` is slow and sensitive to load: 52.5 ps against 39.7 ps
for ``ICGx2`` at 5 fF and 84.6 ps against 56.0 ps at 10 fF (SS). The
regional gates keep their cell, because each drives a buffer placed beside
it.

A flop with a synchronous reset or clear sits behind a bank gate only when
the gate's enable contains that reset or clear, and the flop then takes its
reset value through its data input. The other banked flops have no reset.

The partition has 52 bank gates. The following table lists the 26 of one
direction, which are repeated on ``rx_clk`` in the receive path (``u_rx_*``)
and on ``tx_clk`` in the transmit path (``u_tx_*``). Flops are counted in the
flow's flat synthesis, which removes flops that are never read, so some parser
window words hold fewer flops than their width in the RTL.

======================================  ===========================================================  =====  ================  ======================================================
Bank                                    Gate instance                                                Gates  Flops per gate    Enable
======================================  ===========================================================  =====  ================  ======================================================
crossing FIFO entry i                   ``u_*_fifo.g_entry[i].u_gate_entry``                         8      128               ``wr_take`` and ``wr_ptr[2:0]`` = i
parser head, lane l, word w, half h     ``u_*_parser.g_head[l].g_word[w].g_half[h].u_gate_head``     8      20 and 120        ``head_write[l][w]``
                                                                                                            (w = 0), 128
                                                                                                            (w = 1)
parser tail word w, half h              ``u_*_parser.g_tail[w].g_half[h].u_gate_tail``               4      104 and 88        ``word_valid``, ``open_q`` and ``word_index_q`` = w + 2
                                                                                                            (w = 0), 64 and
                                                                                                            32 (w = 1)
capture latch                           ``u_*_capture.u_gate_latch``                                 1      120               ``start``
capture sum                             ``u_*_capture.u_gate_sum``                                   1      100               ``advance``
stamp slot s                            ``u_*_capture.g_slot[s].u_gate_stamp``                       2      97                ``sum_valid_q`` and ``slot_q`` = s
reference time of day                   ``u_*_tod.u_gate_reference``                                 1      118               ``detect``
counter period                          ``u_*_tod.u_gate_period``                                    1      24                synchronized enable or the direction's reset
======================================  ===========================================================  =====  ================  ======================================================

The bank gates of one direction hold 2,660 flops, and 882 flops of each port
clock sit behind no gate. The time of day counters change on every cycle and
are not gated, but for their period register.

The top has 101 bank gates, listed in the following table. Their clock
inputs are the output of the configuration gate (``core_cfg_gclk``), that of
port gate N (``core_gclk[N]``) and the free ``core_clk``. Core reset means
the synchronized ``core_rst_n`` asserted.

=========================  ==================================================  =====  ==============  =================  ==============================================
Bank                       Gate instance                                       Gates  Flops per gate  Clock input        Enable
=========================  ==================================================  =====  ==============  =================  ==============================================
bridge command             ``u_regs.u_gate_command``                           1      43              ``core_cfg_gclk``  ``core_start``
bridge decode              ``u_regs.u_gate_decode``                            1      30              ``core_cfg_gclk``  ``core_stage1_q``
bridge read words          ``u_regs.u_gate_read``                              1      160             ``core_cfg_gclk``  ``core_read``
bridge response            ``u_regs.u_gate_response``                          1      33              ``core_cfg_gclk``  ``core_stage3_q``
global configuration word  ``u_regs.u_gate_*``                                 9      16 to 32        ``core_cfg_gclk``  core reset or a write of the word
port configuration word    ``u_regs.g_port[p].u_gate_*``,                      68     20 to 35        ``core_cfg_gclk``  core reset or a write of the word
                           ``u_regs.g_port[p].g_speed[s].u_gate_*``
transmit lost counter      ``u_regs.g_port[p].u_gate_txfifo_lost``,            8      16              ``core_clk``       core reset, the counter's clear or its event
                           ``u_regs.g_port[p].u_gate_tx_lost``
master load source         ``u_tod_master.u_gate_source``                      1      94              ``core_cfg_gclk``  ``load_request``
master load value          ``u_tod_master.u_gate_load``                        1      119             ``core_cfg_gclk``  ``source_q``
snapshot                   ``u_tod_master.u_gate_snapshot``                    1      95              ``core_cfg_gclk``  core reset or ``snapshot_strobe``
reload value               ``u_tod_master.u_gate_reload``                      1      140             ``core_cfg_gclk``  core reset or ``reload_issue_q``
FIFO record data           ``u_txfifoN.u_gate_data``                           4      128             ``core_gclk[N]``   ``valid_b_q``, ``search_b_q`` and not ``hit_c``
FIFO mark address          ``u_txfifoN.u_gate_mark``                           4      8               ``core_gclk[N]``   core reset or ``hit_c``
=========================  ==================================================  =====  ==============  =================  ==============================================

The configuration words are the read-write registers of the interface
specification, one gate for each. The global words hold 32 flops
(``TOD_PERIOD``, ``TOD_RATE_ADJ``, ``TOD_SET_SEC_LO``, ``TOD_SET_NS``,
``AGE_TICK``), 16 (``TOD_SET_SEC_HI``, ``TOD_SET_FRAC``), 24
(``RELOAD_INTERVAL``) and 20 (``RELOAD_CTRL``). Each port has a gate for each
of its 16 read-write words and one for the ``MATCH`` key, and the gates of
``RX_CFG`` and ``TX_CFG`` also hold the direction's latency constant in use
(35 flops). The master's load source and load value were clocked on every
open cycle of the configuration gate in release 1.0. They now load only on a
load request and in the cycle after it, because their values are read only
in the cycle after such an edge.

Status flags and counters that take events stay on the free ``core_clk``.
``set_discarded_q`` is a single flop and keeps its hold multiplexer. The
receive lost counters ``rx_lost_q`` keep theirs too, because the receive
event is taken from the ``rx_tag_ready_N`` input through the handshake and
comes too late for a gate enable. ``txfifo_lost_q`` and ``tx_lost_q`` of each
port get gates of their own on the free ``core_clk``, each enabled by the
counter's event, its clear and the core reset, so the counter is clocked in
every cycle in which it can change.

Of the top's bank gates, 85 sit below the configuration gate and 8 below the
port gates. Such a gate is a second gate in series with the regional gate
above it, and its enable must meet setup against its own clock arrival, which
includes both gates. Below a port gate a bank gate is a sink of the port
gate's tree. Below the configuration gate the bank gates hang directly on a
buffer at each stop of the configuration trunk (section 6.3), because with a
tree between the stop and the gates the bridge's read bank, at the far end of
that trunk, reached about 680 ps (estimate), over the 595 ps limit. The trunk
report lists the bank gates by class with their count, flops, clock arrival
and worst enable slack, gives a row for the sinks behind two gates, and fails
when the core clock skew comes within 5 ps of its 100 ps limit. The 97.6 ps of
release 1.0 would fail this check.

The following banks keep their hold multiplexers.

=========  ==================================================  =====================  ================================================================
Level      Bank                                                Flops                  Reason
=========  ==================================================  =====================  ================================================================
partition  crossing FIFO read data (``rd_data``)               128 per direction      on ``core_gclk`` behind the port gate already, and a second gate
                                                                                      would add latency on the partition's worst setup path
partition  pointers, parser frame tracking, ``slot_q``,        fewer than 8 per bank  below the minimum bank
           counter flags
top        bus side holding and read data (``hold_wdata_q``,   32, 32 and 11          on ``hclk``, where the 75 flops take about 18 uW of clock pin
           ``bus_hrdata_q``, ``hold_addr_q`` with                                     power in the 1.0 breakdown (0.24 uW each at 250 MHz)
           ``hold_write_q``)
top        ``rx_lost_q`` of each port                          16 per port            its event comes from the ``rx_tag_ready`` input, too late for a
                                                                                      gate enable
top        ``scan_q``, ``count_q`` and ``old_count_q`` of      9 each                 behind the port gate already, and their enables are deep logic
           each ``tsu_txfifo``                                                        that would reach a gate too late
top        single flops and banks under 8 flops                                       below the minimum bank
=========  ==================================================  =====================  ================================================================

6.2 Port Clock Roots
--------------------

In the partition each port clock pin drives two root buffers (``BUFx24``),
each placed at the centre of half of the bank gates and branch buffers. The
roots drive the 26 bank gates of their direction directly, and the flops
behind no gate through seven branch buffers (``BUFx4f``), each for a group of
about 126 flops chosen by location. Each gate and each branch buffer drives
leaf buffers (``BUFx12``) of at most 32 flops, in groups of equal size split
by location, and each leaf is placed at the centre of its flops. Every flop
of a port clock therefore sits four stages below the pin: root, gate or
branch, leaf and flop. The tree builder builds only the core clock trees.

The bank gates are sized to ``ICGx5``, which drives the four leaves of a
128-flop bank (about 13 fF) in 61 ps with a 47 ps slew at SS, where the
wrapper's ``ICGx1`` takes 73 ps with a 97 ps slew. Its clock pin loads the
root no more than the smaller gate's. A branch buffer is a few picoseconds
faster than a gate, so the ungated flops arrive slightly earlier, well
within the 80 ps skew limit.

The first tree over the gates let the tree builder grow two levels of
buffers below each gate (a root buffer and up to 16 leaves of 8 flops) under
a single root with all 33 loads. That clocked the partition's registers up
to 248.7 ps after its ``tx_clk`` pin at SS (extracted), and with the tile's
feed of up to 135 ps in front the far ports' ``tx_clk`` insertion would have
been about 384 ps. With two roots and one level of leaves, the placement
estimate after the tree is 164.4 to 213.5 ps on ``rx_clk`` and 160.9 to
211.1 ps on ``tx_clk``, with the partition's own input driver.

6.3 Tile Clock Feeds
--------------------

The configuration gate's output runs east as a gated trunk of its own, one
row above the core clock trunk, with a stop beside each port stop and one at
the east end. At each stop a tap buffer drives a tree for the flops clocked
by ``core_cfg_gclk`` itself, and a buffer of its own
(``core_clk_config_gates_STOP``) drives the stop's bank gates directly, with
no tree above them. A bank gate then takes the place of the tree's levels,
and its delay does not add to the latency of the flops behind it. These flops
are clocked 60 to 70 ps earlier than with a tree above the gates (placement
estimate).

The taps are balanced after the tree and again on the global routes, where
the chains of the tree stage are removed first. Every group of sinks is
brought to one target, the middle arrival of the latest group, with delay
chains in front of a region's tap buffer, its gate or the group. On the configuration trunk each bank gate is a group of its own,
because gates with trees of different depth share one stop buffer, and the
tree of each tap buffer is another group. The delay that every gate on one
gate buffer needs goes in one chain in front of that buffer. Port gates
drive their bank gates in ``tsu_txfifo`` the same way, from a buffer of
their own (``core_clk_gates_portN``), and so does each tap for the bank
gates on the free clock, the lost counters' (``core_clk_free_gates_TAP``).

Only the trunk and its stops keep the double spacing. The trees below the
taps and gates, the balancing chains and the ``tx_clk`` feed have the
default rule: with a tree under every bank gate, double-spaced nets in the
band over the SRAMs kept global routing from converging.

The receive clocks and ``hclk`` get ordinary trees from their pins.
``tx_clk`` feeds only the partitions' ``tx_clk`` pins, which the tree builder
reached through three levels in release 1.0. It now has a placed, balanced
feed in the tap band: a root buffer midway between the two pairs of
partitions drives one buffer between the pins of each pair (ports 0 and 1,
ports 2 and 3), which drives those two pins (``BUFx24`` throughout). A first
feed with a buffer beside each pin, all on one net from the root, put 198 um
of wire and 70 fF on that net and brought port 3's pin to 135 ps at SS
against port 1's 96 ps (global route estimate).


7 Floorplan
===========

7.1 Partition
-------------

The partition is a rectangle about 1.2:1 wide at 58% starting utilization,
routed on M1 to M6. Utilization is counted on the scan netlist, with every
flop at ``SDFHx1`` area (0.3645 um\ :sup:`2`), because the scan flop is
0.0729 um\ :sup:`2` larger than ``DFFHQNx1``. The planning estimate of 24,000
cells at an average of 0.205 um\ :sup:`2` gives 4,921 um\ :sup:`2` of cells
and an area of 4,921 / 0.58 = 8,484 um\ :sup:`2`. At 1.2:1 that is
sqrt(1.2 x 8,484) = 101 um wide and 8,484 / 101 = 84 um high. This outline is
an estimate and is fixed from the first synthesis.

Data flows north to south. The tap input registers lie along the north edge,
the receive path fills the west half and the transmit path the east half, and
the FIFO read sides and output registers lie along the south edge. Signal pins
are on M5, whose vertical tracks have a pitch of 0.048 um, so a 101 um edge
has 2,104 tracks. The following table gives the pin count of each edge with
pins on every third track (0.144 um), which leaves two free tracks between
neighbouring pins.

=================  =================================================  ======  ===========  =====
Edge               Pins                                               Count   Slots        Used
=================  =================================================  ======  ===========  =====
north, each half   one tap (266) and its clock and reset (2)          268     350          77%
south              rx tag (130), tx record (130), clocks, reset and   638     701          91%
                   gate enable (4), ``cfg_*`` (218), ToD (123), scan
                   (33)
=================  =================================================  ======  ===========  =====

The grid has M1 and M2 rails, M5 vertical straps and M6 horizontal straps,
with the supply pins on M6.

7.2 Tile
--------

The tile is routed on M1 to M7, with M8 and M9 for power only. The four
partitions stand in a row under the north edge, 0 to 3 from west to east,
12 um apart, with a 6 um band above them for the tap input buffers. Each tap
pin lies directly over its partition pin. The band also holds two or three
HB4 delay cells in front of every tap pin of a partition, because the tap
budgets count from the clock at the partition's pin while the tap registers
inside are clocked about 100 ps later. The top's strip runs under the
partitions and is 96 um high, the 84 um SRAM height plus a 12 um channel.
SRAM N stands in R0 flush with the south core edge under the east half of
partition N, with its pins facing ``tsu_txfifo`` N and gate N to its west.
The rx tag pins lie under the west half. ``tsu_tod_master`` sits at the west
end beside the clock and ToD load pins, and ``tsu_regs`` at the east end
beside the AHB pins. With the partition estimate the die is

- 4 x 101 um + 3 x 12 um + 2 x 4 um = 448 um wide,
- 6 um + 84 um + 96 um = 186 um high.

7.3 Power
---------

The tile grid has M1 and M2 rails, M5 and M6 straps in the strip, M5 straps
over each SRAM to its M4 pins, M7 straps over everything joined to the
partitions' M6 pins, and M8 and M9 straps fed from the chip's bump array. The
static drop from a bump to a partition cell adds the top's drop to the
partition's, so the 3% limit per rail (18.9 mV at 0.63 V) is shared out as
0.5% (3.2 mV) inside a partition and 2.5% (15.8 mV) at the top. The
partition takes the small share because its M6 pins are fed from M7 straps
over its whole area.

Each rail's bumps lie on their own 50 um grid, with the VDD and VSS grids
offset by 25 um in x and y, and each bump is given to sign-off as a 16 um
square source on M9. The die holds about 33 bumps per rail. One bump then
feeds 2,500 um\ :sup:`2`, which is about 5 mW of logic at the estimated
2 W/mm\ :sup:`2`. Each SRAM counts at 6 mW, more than one bump's share, so
every SRAM lies under a VDD and VSS bump pair.


8 Test
======

Scan uses ``SDFH`` flops without reset, replaced after floorplan and stitched
after global placement. Every chain holds flops of one clock domain and at
most 600 flops. The partition has 16 chains, assigned to the rx, tx and core
domains by flop count, which leaves room for 9,600 flops. The tile has 80
chains, 16 for each partition and 16 for the top's own logic. Reset and data
synchronizer stages are not scanned, and no chain ends on a synchronizer. The
regional gates and every bank gate open on ``scan_en``, so every scan flop
shifts on each edge of its clock port. A chain of 600 flops shifts in 3 us at
200 MHz. A scan shift simulation flushes every chain.

Within a domain the flops are taken clock net by clock net (a bank gate's
net, or the domain's own before its tree is built), because flops on
different trees can be clocked up to 60 ps apart and a scan input that
crosses between them needs hold buffers. Each net is walked in stripes of 24
flops of the placement, the nets follow one another from west to east, and
the sequence is cut into chains of equal count. Where a chain passes from
one net to the next, the crossing is repaired by hold buffers. After the tree
the gated partition needs 4,050 hold buffers and meets its margin, against
6,672 and short of it with chains by location alone (placement estimate).
Release 1.0 had 3,681.

OpenSTA passes no clock edge through a gate whose test enable is held at 1.
In ``shift`` the constraints of both levels therefore give each gate output a
generated clock of the clock port that feeds it, traced through buffers and
any gate above. The project's clocked-register check (``make check-clocked``)
fails when any register of either level has no clock arrival in a mode.


9 Sign-off
==========

The levels are ``tsu_port`` and ``tsu_tile``, in the modes ``func`` and
``shift``. The following table lists the targets. Cell ceilings are twice the
planned counts.

=============================  ==============================================================================
Target                         Limit
=============================  ==============================================================================
timing                         setup and hold in both modes at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
``core_clk`` insertion         at most 595 ps from the corner pin to every flop and SRAM
``core_clk`` skew              at most 100 ps over the top and all partitions
port clock insertion, skew     at most 350 ps and 80 ps in each partition
gated core flops               at least 85%, every gate enable meeting setup against the gate's latency
partition                      about 1.2:1, 58% starting utilization, M1 to M6
tile                           M1 to M7, channels at most 12 um, M8 and M9 for power
SLVT cells                     at most 32%
static IR drop                 0.5% in the partition, 2.5% at the top, 3% per rail in all
cells                          at most 48,000 in ``tsu_port``, 26,000 of the top's own in ``tsu_tile``
rx tag latency                 at most 13.665 ns (``FIGURE tag_latency_ns``)
rx tag rate                    100% of frames at full line rate on all ports (``FIGURE tag_rate_pct``)
tx record rate                 100% of event frames at one per port every four core cycles, bursts of at most
                               256 (``FIGURE record_rate_pct``)
=============================  ==============================================================================

``FIGURE tag_rate_pct`` counts rx tags delivered as a percentage of frames
presented, with all four ports at full line rate and ready held high.
``FIGURE record_rate_pct`` counts tx records written into the SRAMs as a
percentage of tx event frames presented. The contents of matched records are
checked in a separate run at a host rate that the bus supports.
``FIGURE tag_latency_ns`` is the largest rx tag latency measured as in section
3.3.

The flow repairs timing with the ``func`` constraints up to global routing.
Between global and detailed routing, four runs on the estimates of the
global routes follow, each in a session of its own. The first moves the
clock sinks whose slew exceeds 50 ps at the slow corner to a copy of their
leaf buffer placed at their centre, buffers the partition output nets with
a load over 70% of the slew limit (the resizer leaves nets from a hardened
block alone) and gives the slower half of the loads of each net from a cell
with a load over 70% of the limit to a buffer at their centre. The second
repairs slew, setup and hold in ``func``. The third and fourth repair hold
in ``shift``, with the fast corner alone and then the slow corner alone,
because with two corners in one session the gate clocks' latency mixes
them. Slew is repaired 30% clear of the limit at every stage, because the
extracted slew of the strip's long nets is up to 34% above the estimate of
their global routes. The tile is then routed once. On the routed database,
with extracted parasitics, the buffers of the latest and the earliest core
clock sinks take other threshold-voltage flavours while that narrows the
spread of the arrivals, and drivers with a pin over 300 ps of slew a faster
flavour. A flavour has the size and pin shapes of its cell, so no wire
changes. No committed file names a generated instance. The four runs read the
kit's sequential views without the condition on the clock gate's CLK to
GCLK arc, because OpenSTA passes no clock edge
through a gate whose test enable is held at 1; the project's flat timing
check reads them the same way.

Hold is repaired to a margin above 0 ps, which covers what later stages lose
against the repair's own estimate. The hold margin run of release 1.0 compares
that estimate with sign-off at every endpoint. In the partition, sign-off's
extraction lost at most 10.0 ps against the flow's last estimate before
routing (scan inputs), and flat timing at the tile at most 2.7 ps (same
domain). Per class of endpoint the two losses add to at most 10.1 ps, on the
scan inputs, so the partition repairs hold to 11 ps. At the tile the scan
inputs lost up to 25.7 ps and the other endpoints up to 21.5 ps. These
endpoints passed sign-off only with the slack that repair had left them, so
the tile's 15 ps margin is not lowered. Its tap delay chains are built to 6
ps, because the tap paths lost at most 5.1 ps.

The partition's budgets count from its mean clock arrival, with a minimum
input delay of 0 ps, except ``rx_tag_ready``. The tile drives it from its
own input port through two buffers, so it reaches the partition about as
early as the clock reaches the partition's ``core_gclk`` pin, 17 ps after it
and about 55 ps before the mean arrival at FF. Its minimum is therefore 70
ps before the mean arrival. With 0 ps the partition's view asked 47 ps of
hold at the pin, which the tile could not add without a setup miss on the
same wire, while inside the partition the delay goes on the short paths
only.

The hold requirement of the tap inputs, about 85 ps at the fast corner, is
met in two pieces. In the hold cell run of release 1.0 the partition built
45.6 ps per tap pin and the tile 82.2 ps. The split is kept, because each
level's sign-off must pass on its own, the partition timed from its own tap
ports and the tile through the partition's timing view.
