.. =====================================================================
.. interface.rst
.. Ports, registers and behaviour seen at tsu_tile
.. =====================================================================

==========================
Papeete-TSU Tile Interface
==========================

Papeete-TSU (``tsu_tile``) timestamps and classifies PTP traffic for four
200GbE ports. It watches the receive and transmit PCS words of each port,
stamps every frame with the port's time of day at the first bit of the
destination address, and parses the frame headers for PTP. Every received
frame leaves the tile as a 128-bit rx tag on the south edge. Every transmitted
PTP event message is stored as a 128-bit record in a 256-entry FIFO of its
port, where the host finds it by sequenceId over AHB-Lite.

This document states what is seen at the ports and registers of ``tsu_tile``.
Internal structure is described in the specification. The clock gates of the
tile's register banks (specification, section 6.1) change nothing that is
seen here.


1 Clocks
========

All clocks are asynchronous to each other. The following table lists them.

==============  ===========  =========  =============================================
Clock           Frequency    Period     Ports timed by it
==============  ===========  =========  =============================================
``core_clk``    1.0625 GHz   0.941 ns   rx tags, ToD load
``rx_clk_N``    781.25 MHz   1.280 ns   receive tap of port N
``tx_clk``      781.25 MHz   1.280 ns   transmit taps of all four ports
``hclk``        250 MHz      4.000 ns   AHB-Lite slave
==============  ===========  =========  =============================================

In scan shift mode (``scan_en`` = 1) every clock pin runs at 200 MHz, and
every clock gate in the tile is open, so every scan flop shifts on each edge
of its clock. In the functional mode ``scan_en`` is 0.


2 Ports
=======

The ports are listed below by die edge, with N = 0 to 3 from west to east.
Budgets are the external input or output delay in the functional mode,
measured at the tile pin against the clock named. The minimum external delay
is 0 on every port. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
10 fF.

=====================  ========================  ===  =====  ============  ==================
Edge                   Port                      Dir  Width  Clock         Budget
=====================  ========================  ===  =====  ============  ==================
north, partition N     ``rx_clk_N``              in   1                    
north, partition N     ``rx_rst_n_N``            in   1      async         
north, partition N     ``rx_tap_data_N``         in   256    ``rx_clk_N``  input 510 ps
north, partition N     ``rx_tap_sync_N``         in   8      ``rx_clk_N``  input 510 ps
north, partition N     ``rx_tap_valid_N``        in   1      ``rx_clk_N``  input 510 ps
north, partition N     ``rx_tap_am_N``           in   1      ``rx_clk_N``  input 510 ps
north, partition N     ``tx_tap_data_N``         in   256    ``tx_clk``    input 510 ps
north, partition N     ``tx_tap_sync_N``         in   8      ``tx_clk``    input 510 ps
north, partition N     ``tx_tap_valid_N``        in   1      ``tx_clk``    input 510 ps
north, partition N     ``tx_tap_am_N``           in   1      ``tx_clk``    input 510 ps
north, centre          ``tx_clk``                in   1                    
north, centre          ``tx_rst_n``              in   1      async         
south, partition N     ``rx_tag_data_N``         out  128    ``core_clk``  output 380 ps
south, partition N     ``rx_tag_valid_N``        out  1      ``core_clk``  output 380 ps
south, partition N     ``rx_tag_ready_N``        in   1      ``core_clk``  input 380 ps
southwest corner       ``core_clk``              in   1                    
west                   ``core_rst_n``            in   1      async         
west                   ``tod_load_value``        in   96     ``core_clk``  input 520 ps
west                   ``tod_load_strobe``       in   1      ``core_clk``  input 520 ps
east                   ``hclk``                  in   1                    
east                   ``hresetn``               in   1      async         
east                   ``ahb_hsel``              in   1      ``hclk``      input 2.0 ns
east                   ``ahb_haddr``             in   12     ``hclk``      input 2.0 ns
east                   ``ahb_htrans``            in   2      ``hclk``      input 2.0 ns
east                   ``ahb_hwrite``            in   1      ``hclk``      input 2.0 ns
east                   ``ahb_hsize``             in   3      ``hclk``      input 2.0 ns
east                   ``ahb_hburst``            in   3      ``hclk``      input 2.0 ns
east                   ``ahb_hprot``             in   4      ``hclk``      input 2.0 ns
east                   ``ahb_hwdata``            in   32     ``hclk``      input 2.0 ns
east                   ``ahb_hready``            in   1      ``hclk``      input 2.0 ns
east                   ``ahb_hrdata``            out  32     ``hclk``      output 2.0 ns
east                   ``ahb_hreadyout``         out  1      ``hclk``      output 2.0 ns
east                   ``ahb_hresp``             out  1      ``hclk``      output 2.0 ns
west, south end        ``scan_en``               in   1      all, shift    input 2.0 ns
west, south end        ``scan_in``               in   80     all, shift    input 2.0 ns
west, south end        ``scan_out``              out  80     all, shift    output 2.0 ns
=====================  ========================  ===  =====  ============  ==================

The receive tap pins of port N lie over the west half of partition N and its
transmit tap pins over the east half. The rx tag pins of port N lie under the
west half of partition N. Scan chains of partition N use ``scan_in`` and
``scan_out`` bits [16N+15:16N], and the top's own chains use bits [79:64].


3 Tap Words
===========

3.1 Blocks
----------

A tap delivers one word per clock cycle, made of ``data[255:0]``,
``sync[7:0]``, ``valid`` and ``am``. Column c (0 to 3) is ``data[64c+63:64c]``
with sync header ``sync[2c+1:2c]``, and column 0 is first on the wire. Byte k
(0 to 7) of column c is ``data[64c+8k+7:64c+8k]``, byte 0 first on the wire.
Each column is a 64b/66b block, decoded as in the following table.

=============  ================================  ==========================================================
Sync header    Byte 0 (block type)               Block
=============  ================================  ==========================================================
2'b01                                            data block, eight frame bytes
2'b10          0x78                              start /S/ (bytes 1 to 7 are preamble and SFD, not checked)
2'b10          0x87 0x99 0xAA 0xB4 0xCC 0xD2     terminate /T/ with 0 to 5 frame bytes in bytes 1 to k
2'b10          0xE1 0xFF                         terminate /T/ with 6 or 7 frame bytes in bytes 1 to k
2'b10          0x1E, bits [63:8] all zero        idle
2'b10          0x1E, bits [63:8] not all zero    error /E/
2'b10          0x4B                              ordered set
2'b10          any other type                    invalid block
2'b00, 2'b11                                     invalid block
=============  ================================  ==========================================================

The terminate types are listed in order of k, from 0x87 (k = 0) to 0xFF
(k = 7). A word with ``valid`` low carries nothing and is skipped: a frame
continues in the next valid word, and no word count advances. The port time of
day still advances on every port clock cycle.

``am`` marks the first word after an alignment marker that the PCS removed
(receive) or will insert (transmit) just before it. That word carries ordinary
blocks, its ``valid`` has the usual meaning, and the parser treats it like any
other word. The flag only affects the timestamp (section 3.3). ``am``
counts only on a word with ``valid`` high, so the PCS raises it on the first
valid word after the marker.

3.2 Frames and Header Window
----------------------------

A frame starts at every /S/ block of an enabled direction. Its bytes are the
bytes of the following data blocks and the frame bytes of its /T/ block, in
wire order. Byte 0 of the frame is the first byte of the destination address
(DA), which is byte 0 of column c+1 when the /S/ is in column c, or byte 0 of
column 0 of the next valid word when c = 3.

The header window holds frame bytes 0 to HEADER_BYTES-1 (HEADER_BYTES = 96).
The window ends at the first of the following:

- the word holding frame byte HEADER_BYTES-1,
- the word holding the frame's /T/,
- the word holding any other control block or an invalid block inside the
  frame (/S/, /E/, idle, ordered set or invalid block).

A window that ends at one of the blocks in the last item is cut. A control
block after byte HEADER_BYTES-1 in the same word neither ends nor cuts the
window. A cut window gives a result marked not parsed (``ptp`` = 0). An /S/
always starts a new frame, also when it cuts the window of the previous one. After its window has
ended, the rest of a frame is ignored up to the next /S/.

Every frame gives exactly one result, and results leave in the order of their
/S/ blocks. This includes back-to-back 64-byte frames and an /S/ in the same
word as the previous frame's /T/ or /E/. The one exception is a window that
ends in the same word as its own /S/, which only a frame of fewer than 24
bytes or an /S/ followed by another control block in its own word can do. Such a frame gives
one complete result or none, and the results of the other frames are not
affected. A frame in progress when its direction is enabled or disabled also
gives one complete result or none.

3.3 Timestamp
-------------

The timestamp point is the first bit of the DA, after its sync header. A
frame whose /S/ is in column c of the word loaded into the tap input register
at port clock edge k is stamped with

.. math::

   TS = T(k+1) + (c+1) \cdot S_{col} + L_{speed} + A \cdot C_{am}

where T(n) is the port time of day in the cycle after edge n, S\ :sub:`col`
is the direction's column step, L\ :sub:`speed` is the direction's latency
constant selected by its speed field, and C\ :sub:`am` is its alignment marker
correction. A is 1 when the /S/ is in column 3 and ``am`` is high on the next
valid word, and 0 otherwise, because only there can a marker fall between the
SFD and the DA. The formula holds also when words with ``valid`` low lie
between the /S/ word and the DA.

Times are 96 bits: seconds ``[95:48]``, nanoseconds ``[47:16]`` (0 to
999,999,999) and fraction ``[15:0]`` in units of 2\ :sup:`-16` ns. Every time
addition carries nanoseconds at 10\ :sup:`9` into seconds, and signed
corrections borrow from seconds. Seconds wrap at 2\ :sup:`48`.

The port time of day advances by the direction's period on every port clock
edge, so with periodic reloads off (``RELOAD_INTERVAL`` = 0) the difference
between two timestamps of one direction is exact.


4 Parser
========

The parser reads the header window from the DA. The following table lists the
accepted layers, with offsets relative to the start of the layer.

============  ========================================  ==================================================
Layer         Accepted when                             Next layer
============  ========================================  ==================================================
Ethernet      always, type at bytes 12 and 13           by type
VLAN tag      type 0x8100 or 0x88A8, at most two tags   type at bytes 2 and 3 of the tag
MPLS label    type 0x8847 or 0x8848, at most three      next label, or after bottom-of-stack by the version nibble (4 IPv4, 6 IPv6)
IPv4          type 0x0800 or version 4 after MPLS       UDP at IHL x 4 bytes
IPv6          type 0x86DD or version 6 after MPLS       UDP at byte 40
UDP           reached from IPv4 or IPv6                 PTP at byte 8
PTP           type 0x88F7, or UDP port 319 or 320       none
============  ========================================  ==================================================

The detailed conditions are these:

- Either VLAN type may appear in either of the two positions. A third VLAN tag
  makes the frame not PTP.
- An MPLS label entry is 4 bytes. Its bottom-of-stack bit is bit 0 of byte 2.
  A stack without bottom-of-stack in its first three entries, or followed by a
  version nibble other than 4 or 6, is not PTP. The version nibble is the
  upper half of the byte after the bottom entry. After an Ethertype the
  version nibble is not checked.
- IPv4 is accepted with IHL (low half of byte 0) from 5 to 15, when it is
  not fragmented (the MF bit, byte 6 bit 5, and the 13-bit fragment offset are
  zero) and its protocol (byte 9) is 17.
- IPv6 is accepted when its next header (byte 6) is 17. Extension headers are
  not followed.
- UDP is accepted when its destination port (bytes 2 and 3) is 319 or 320.
- Checksums, lengths and PTP version are not checked.

The PTP header is 34 bytes. The parser takes messageType from byte 0 bits
[3:0], domainNumber from byte 4, and sequenceId from bytes 30 (high) and 31
(low). A frame is PTP (``ptp`` = 1) when its layers are accepted, its window
is not cut, and its whole PTP header lies inside the window and before the
frame's end. An event message is a PTP frame with messageType 0 to 3.

The PTP header must end by byte 95. Every stack with IPv4 without options fits,
up to two VLAN tags and three MPLS labels (PTP header at bytes 62 to 95). IPv6
fits only directly after the Ethernet header (bytes 62 to 95). IPv6 behind a
VLAN tag or an MPLS label, and IPv4 with options behind the deepest stacks,
place the PTP header past the window, and such frames are not parsed. The
deepest stack of two VLAN tags, three labels, IPv6 and UDP places the PTP
header at bytes 82 to 115.


5 Results
=========

5.1 Format
----------

Rx tags and tx records have the 128-bit format in the following table.

==========  ==============  =====================================================================
Bits        Field           Meaning
==========  ==============  =====================================================================
[127:80]    seconds         timestamp seconds
[79:48]     nanoseconds     timestamp nanoseconds
[47:32]     fraction        timestamp fraction, 2\ :sup:`-16` ns
[31:16]     sequenceId      PTP header bytes 30 and 31
[15:8]      domainNumber    PTP header byte 4
[7:4]       messageType     PTP header byte 0 bits [3:0]
[3]         lost            an earlier result of this direction was dropped (section 5.4)
[2]         ts_valid        the direction's time of day was valid when T(k+1) was taken (section 3.3)
[1]         event           ``ptp`` is 1 and messageType is 0 to 3
[0]         ptp             a PTP header was found and parsed inside the window
==========  ==============  =====================================================================

When ``ptp`` is 0, bits [31:4] are zero. The timestamp, ``lost`` and
``ts_valid`` are given for every result.

5.2 Receive Tags
----------------

Each received frame gives one rx tag on ``rx_tag_data_N`` with
``rx_tag_valid_N``. A tag is taken at a ``core_clk`` edge where valid and
``rx_tag_ready_N`` are both high. Data and valid come straight from registers
and stay unchanged until the tag is taken. The only exception is a reset: a
tag that is not yet taken is withdrawn as ``core_rst_n`` falls, and at the
third ``core_clk`` edge after ``rx_rst_n_N`` falls, so it may still be taken
at the first three.

With ``rx_tag_ready_N`` held high, a tag is taken at most 7 ``rx_clk_N``
periods plus 5 ``core_clk`` periods after the word that ends its header
window, that is within 13.665 ns. The latency is measured from the
``rx_clk_N`` edge that loads that word into the tap input register to the
``core_clk`` edge at which the tag is taken. The bound holds for every header
stack, every start column and back-to-back frames. When ready is low, tags
wait in the crossing FIFO of section 5.4.

5.3 Transmit Records
--------------------

Each transmitted event message (``ptp`` = 1 and ``event`` = 1) gives one tx
record, which is stored in the port's transmit timestamp FIFO (section 7).
Other transmitted frames give no record and take no FIFO place.

The transmit FIFO stores at most one record per port every four ``core_clk``
cycles (3.765 ns), while back-to-back 64-byte event frames arrive every
3.36 ns on average (84 bytes each with preamble and the minimum gap, so
starts alternately 10 and 11 blocks apart). Such a burst builds a backlog in
the crossing FIFO. The transmit path absorbs any burst of at most 45
back-to-back 64-byte event frames without loss. A burst of 85 or more such
frames always loses records, which are dropped as in section 5.4.

5.4 Crossing FIFO
-----------------

Each direction of each port passes its results into ``core_clk`` through an
8-entry FIFO. A result that finds this FIFO full is dropped and sets the
direction's lost state. A core reset drops every result of every direction
that is in flight or waits in the FIFO (section 10.1), and sets the lost state
of each direction when it reaches it, which for a stopped port clock is when
the clock restarts. The next result that is written carries ``lost`` = 1 and
clears the state. A disable keeps the state, and only the direction's own
reset clears it otherwise. The first result after the direction's own reset
therefore carries ``lost`` = 0, and the first result after a core reset
carries ``lost`` = 1 unless the direction's own reset came later. Rx tags
taken with ``lost`` = 1 and tx records stored with ``lost`` = 1 are counted in
``LOST_FLAGS``.


6 Time of Day
=============

6.1 Master
----------

The master time of day runs on ``core_clk``. On every cycle it adds a step of
``TOD_PERIOD`` plus the signed ``TOD_RATE_ADJ``. It keeps 24 fraction bits
below the 96-bit value, so it has a resolution of 2\ :sup:`-40` ns, and the
96-bit value is its upper part. A load or set clears those lower bits.

A west load happens on every ``core_clk`` edge that samples
``tod_load_strobe`` high. The master holds ``tod_load_value`` in the cycle
after the next edge and advances from there. A bus set writes bit 0 of
``TOD_CMD`` and loads the master from ``TOD_SET_*`` when the write reaches the
core domain. A snapshot (``TOD_CMD`` bit 1) copies the master into
``TOD_SNAP_*`` in the same way. When both bits are written together, the
snapshot holds the value before the set. After a core reset the master is 0
and invalid (``TOD_STATUS`` bit 0). A load or a set makes it valid.

6.2 Port Reloads
----------------

Every port direction has its own time of day counter on its port clock. The
counter advances by its period on every port clock cycle and runs also while
the direction is disabled. It takes the period from ``RX_PERIOD`` or
``TX_PERIOD`` while the direction is enabled and keeps the last one taken
while the direction is disabled. The direction's own reset sets it to
1.28 ns, the reset value of those registers.

The top reloads the counters:

- periodically, every ``RELOAD_INTERVAL`` core cycles,
- after every west load and every bus set (a step reload),
- once after a core reset, as an invalid reload.

A reload delivers the master value of one core cycle, with the phase bound
and shift of that cycle, to every direction, where it arrives through a
synchronizer. Each direction returns a reload to the master once it has
taken it and its crossing FIFO runs, and the master sends that direction no
other reload before then. Reload requests that come while a direction has
not yet returned its last reload merge into one reload for that direction,
which is a step reload if any of them was. A direction whose clock is stopped
therefore takes the latest reload when its clock restarts, however many were
issued during the stop. That reload carries a master value from before the
restart, so a direction that has not returned a reload within 16 core cycles
gets one more from the master after it has.

The counter is overwritten with the reloaded value plus the synchronizer
latency when the reload is the first after the direction's own reset, when it
is a step reload, or when the magnitude of the phase error exceeds the
reload's phase bound. Otherwise the counter is corrected by the phase error
shifted right (arithmetic) by the reload's phase shift. The phase error is the
reloaded value minus the counter, both taken at the same port cycle.

A reload that carries the master's valid bit low (every reload while the
master is invalid) clears ``ts_valid``. ``ts_valid`` of a direction is low from
that direction's reset and while the core domain is in reset, and stays low
until a reload with the valid bit high. A reset of a direction is never taken
as a reload.

6.3 Port Time Accuracy
----------------------

Let T\ :sub:`p` be the port clock period, k = 2\ :sup:`-shift` the correction
fraction, B the phase bound, I the reload interval in time, and δ the
frequency error of the port counter against the master. Between reloads the
counter drifts by :math:`D = |\delta| I`. Each reload samples the master with an error of
at most one port cycle, because the toggle that announces it can arrive
anywhere within a port clock period. Without frequency error, the corrections
average that sampling error and never let the counter leave ±T\ :sub:`p`.
With frequency error, the counter settles near D/k away from the master
unless it crosses the phase bound first and is overwritten. The counter
therefore stays within

.. math::

   E = T_p + 8 |\delta| T_p + \min\left( \frac{D}{k},\; D + (1-k) B \right)

of the master. The middle term is there because the counter adds the
reload latency as eight of its own periods, in the overwrite value and in
the phase comparison, so a period that is off by δ from the clock carries
8|δ|T\ :sub:`p` into every reload. The comparison is made at every port
clock edge n between T(n) and the master time at that edge, taking the
master as advancing linearly between its core clock edges.

At the reset values (interval 1,024 core cycles = 963.8 ns, B = 4 ns,
shift 2 so k = 1/4) and with port clocks within ±100 ppm of nominal, :math:`|\delta|` is
at most 101 ppm, since the reset value of the port period is 0.95 ppm short of
1.28 ns. Then D = 0.097 ns, D/k = 0.39 ns and 8|δ|T\ :sub:`p` = 1 ps, and
the port time of day stays within 1.7 ns of the master time.

The bound holds from the first valid reload after the direction's reset. It
does not hold between a master load or set and the step reload that follows,
which reaches every port within 50 ns, nor after the direction takes a new
period at an enable or its port clock stops, until the next step reload.
Until then each reload removes the remaining error when it exceeds the phase
bound, and otherwise reduces it by the factor 1-k. After a stop during which
the master issued reloads, the direction's time of day may be any value, with
``ts_valid`` set, until it has taken the reload at the restart and any further
reload of section 6.2, at most 60 ns after the first edge of the restarted
clock.


7 Transmit Timestamp FIFO
=========================

Each port has a 256-entry FIFO of tx records in its own SRAM. Records are
stored in the order they are transmitted, at most one every four ``core_clk``
cycles. ``TXFIFO_COUNT`` gives the number of records between head and tail,
including records that are taken but not yet passed by the head.

The host finds a record by writing its sequenceId, messageType and
domainNumber to ``MATCH``. A search then reads the records from the head
toward the tail, skips taken records, and stops at the first record whose
three fields equal the key. It covers at least the records present when
``MATCH`` was written, and it ends within 4 core cycles per record plus 16
core cycles. While it runs, ``MATCH_STATUS`` shows busy. At its end, done is
set and found tells the outcome.

- On a match, ``MATCH_RECORD_0`` to ``MATCH_RECORD_3`` hold the record as it
  was stored (``ptp`` = 1), and the record is marked taken in the SRAM. A
  taken record is never found again.
- On a miss, nothing changes in the FIFO, and ``MATCH_RECORD_*`` have no
  defined value.

The head passes taken records as it reaches them. A record that arrives when
the FIFO holds 256 records replaces the oldest record, which is not taken. The
replaced record is counted in ``TXFIFO_LOST``.

Records are discarded by age when ``AGE_TICK`` is not zero. A tick occurs
every ``AGE_TICK`` core cycles, and at each tick every record that was already
present at the previous tick is discarded. A record therefore lives at least
one and at most two tick periods, independent of steps of the master time.
Records discarded by age are not counted as lost. The phase of the tick
counter is free, so these lifetimes hold from the second tick after
``AGE_TICK`` is written.


8 Registers
===========

8.1 Map
-------

The registers are 32-bit words on a 4 KiB map. Unused bits read 0. The
following table lists the global registers.

======  ===================  ======  ============  ==============================================================
Offset  Name                 Access  Reset         Fields
======  ===================  ======  ============  ==============================================================
0x000   ``ID``               RO      0x54535501    
0x010   ``TOD_PERIOD``       RW      0x00F0F0F1    [31:24] ns, [23:0] fraction in 2\ :sup:`-24` ns: master step per core cycle
0x014   ``TOD_RATE_ADJ``     RW      0x00000000    signed, 2\ :sup:`-40` ns, added to the step on every core cycle
0x020   ``TOD_SET_SEC_HI``   RW      0x00000000    [15:0] seconds [47:32]
0x024   ``TOD_SET_SEC_LO``   RW      0x00000000    seconds [31:0]
0x028   ``TOD_SET_NS``       RW      0x00000000    nanoseconds
0x02C   ``TOD_SET_FRAC``     RW      0x00000000    [15:0] fraction
0x030   ``TOD_CMD``          WO                    [0] set the master from ``TOD_SET_*``, [1] snapshot into ``TOD_SNAP_*``
0x034   ``TOD_SNAP_SEC_HI``  RO      0x00000000    [15:0] seconds [47:32]
0x038   ``TOD_SNAP_SEC_LO``  RO      0x00000000    seconds [31:0]
0x03C   ``TOD_SNAP_NS``      RO      0x00000000    nanoseconds
0x040   ``TOD_SNAP_FRAC``    RO      0x00000000    [15:0] fraction
0x044   ``TOD_STATUS``       RO      0x00000000    [0] master valid, [1] a set was discarded for a west load (clears on read)
0x050   ``RELOAD_INTERVAL``  RW      0x00000400    [23:0] core cycles between periodic reloads, 0 stops them, 1 to 31 act as 32
0x054   ``RELOAD_CTRL``      RW      0x00020400    [15:0] phase bound in 2\ :sup:`-8` ns, [19:16] phase shift
0x058   ``AGE_TICK``         RW      0x00000000    core cycles per age tick, 0 turns ageing off
======  ===================  ======  ============  ==============================================================

The registers of port N start at 0x100 + 0x100 N (0x100, 0x200, 0x300, 0x400)
and are listed in the following table by their offset in that block.

=============  ======================  =================  ==========  ===============================================================
Offset         Name                    Access             Reset       Fields
=============  ======================  =================  ==========  ===============================================================
0x00           ``RX_CFG``              RW                 0x00000000  [0] enable, [2:1] speed
0x04           ``TX_CFG``              RW                 0x00000000  [0] enable, [2:1] speed
0x08           ``RX_PERIOD``           RW                 0x000147AE  [23:0] time of day step per port cycle, 2\ :sup:`-16` ns (1.28 ns)
0x0C           ``TX_PERIOD``           RW                 0x000147AE  [23:0] as ``RX_PERIOD``
0x10           ``RX_COLUMN_STEP``      RW                 0x000051EC  [19:0] column step, 2\ :sup:`-16` ns (320 ps)
0x14           ``TX_COLUMN_STEP``      RW                 0x000051EC  [19:0] as ``RX_COLUMN_STEP``
0x18           ``RX_AM_CORRECTION``    RW                 0x00000000  signed, 2\ :sup:`-16` ns
0x1C           ``TX_AM_CORRECTION``    RW                 0x00000000  signed, 2\ :sup:`-16` ns
0x20 + 4 s     ``RX_LATENCY_s``        RW                 0x00000000  signed, 2\ :sup:`-16` ns, s = 0 to 3, used when ``RX_CFG`` speed is s
0x30 + 4 s     ``TX_LATENCY_s``        RW                 0x00000000  signed, 2\ :sup:`-16` ns, s = 0 to 3, used when ``TX_CFG`` speed is s
0x40           ``MATCH``               WO                             [15:0] sequenceId, [19:16] messageType, [27:20] domainNumber, starts a search
0x44           ``MATCH_STATUS``        RO                 0x00000000  [0] busy, [1] done, [2] found
0x48 + 4 w     ``MATCH_RECORD_w``      RO                 0x00000000  found record bits [32w+31:32w], w = 0 to 3
0x58           ``TXFIFO_COUNT``        RO                 0x00000000  [8:0] records held
0x5C           ``TXFIFO_LOST``         RO, clear on read  0x00000000  [15:0] records replaced in a full FIFO, saturating
0x60           ``LOST_FLAGS``          RO, clear on read  0x00000000  [15:0] rx tags taken with lost = 1, [31:16] tx records stored with lost = 1, each saturating
=============  ======================  =================  ==========  ===============================================================

8.2 Use
-------

The fields of a direction other than its enable (period, column step, AM
correction, latency constants and speed) must be changed only while that
direction is disabled. The enable takes effect in the port at most three port
clock cycles after the bus write completes. A direction takes the latency
constant of its speed when its ``RX_CFG`` or ``TX_CFG`` is written, so a
constant written later applies from the next such write, normally the one
that enables the direction. A new period, too, takes effect in the port when
the direction is enabled (section 6.2). The phase bound and shift apply to
all directions and may be changed at any time. Each reload carries the values
of the cycle in which the master issues it, so a write applies from the next
reload issued after it. A new ``RELOAD_INTERVAL`` applies from the next
periodic reload at the latest.

Each read-write register is held by a clock gate of its own, which opens for
a write of that register and during a core reset. A register therefore loads
on such a write or a core reset and at no other time.

A clear-on-read register returns its value before the clear. A counter that
would increment in the cycle of the clear keeps that increment, so no event
is lost across a read. ``MATCH_STATUS`` done stays set until the next
``MATCH`` write, and found and ``MATCH_RECORD_*`` stay unchanged with it. A
``MATCH`` write clears done and found together.


9 AHB-Lite Slave
================

The slave accepts single 32-bit transfers (``ahb_hsize`` = 2). A transfer
starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at an
``hclk`` edge. SEQ is taken as NONSEQ, and ``ahb_hburst`` and ``ahb_hprot`` are
ignored. IDLE and BUSY transfers get a zero-wait OKAY response.

Every access is carried into the core domain and back, so each transfer gets
wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low). While ``core_clk``
runs and neither domain is in reset, a transfer completes within 16 ``hclk``
cycles after its address phase. Transfers are performed one at a time in bus
order, so a read after a write to the same register returns the written
value.

An ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high. It may follow wait states. A transfer gets ERROR, and
has no effect, in these cases:

- ``ahb_hsize`` other than 2,
- an address that is not a register in section 8.1, including addresses with
  ``ahb_haddr[1:0]`` not zero,
- a write to a read-only register or a read of a write-only register,
- a write to ``MATCH`` while a search of that port runs,
- an access while the core domain is in reset, as seen by the slave
  (section 10).


10 Resets
=========

10.1 Reset of One Domain
------------------------

Each clock domain has its own active-low raw reset, asserted asynchronously
and released through a two-stage synchronizer in that domain. A reset pulse
must be at least 16 ns long, which spans three edges of ``hclk``, the slowest
clock that must see it. ``core_clk`` and ``hclk`` must run during their own
resets. A port clock may stop at any time. Stopped during its own reset, the
state of the direction is cleared without it and stays cleared until two
edges after the clock restarts. Stopped outside it, the direction keeps its
state. The following table states what each reset alone does.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 20

   * - Reset
     - Cleared
     - Seen by the other domains
     - Outputs while in reset
   * - ``core_rst_n``
     - every register (all directions disabled), the master time of day
       (invalid), every transmit FIFO (empty), match status, crossing FIFO
       read sides
     - Every direction drops its results (``lost`` set on the next one) and
       clears ``ts_valid``. Results in the crossing FIFOs are discarded. Port
       counters keep running.
     - ``rx_tag_valid_N`` low, bus transfers get ERROR
   * - ``rx_rst_n_N``
     - receive direction of port N: tap, parser, counter (``ts_valid`` low),
       FIFO write side, ``lost`` state
     - The crossing FIFO of that direction is emptied and its results are
       discarded. Other directions and the registers are unaffected.
     - ``rx_tag_valid_N`` low
   * - ``tx_rst_n``
     - transmit directions of all four ports, as for ``rx_rst_n_N``
     - The four transmit crossing FIFOs are emptied. Stored records and the
       registers are kept.
     - no records stored
   * - ``hresetn``
     - bus side of the slave
     - Registers are kept. A write in flight is performed once or not at
       all.
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low, ``ahb_hrdata`` 0

A core reset while a port clock is stopped discards the results of that
direction that wait in its crossing FIFO, and ``rx_tag_valid_N`` stays low
while the clock stays stopped. Once the clock restarts, the direction drops
its frame state and results for at most 8 of its edges and 8 core cycles,
and then works as after any core reset. It takes the latest reload at the
restart and the further reload of section 6.2 within 60 ns, so ``ts_valid``
rises as soon as the master has been loaded or set. A bus transfer that waits while
``hclk`` is stopped through a core reset is performed once after the reset,
on the registers as reset, and ends normally once ``hclk`` runs again.

No result is stale, partial or repeated after any reset, and no bus access is
performed twice. After a core reset the master issues one invalid reload, so
``ts_valid`` stays low in every direction until the master is loaded or set
and the step reload that follows arrives. After a port direction's reset,
``ts_valid`` stays low until the next valid reload, periodic or step.

10.2 First Cycle After Reset
----------------------------

A domain leaves reset at the second edge of its own clock after its raw reset
rises. The following table states what happens to a transfer presented in the
first cycle after each raw reset rises.

==============  ===================================================================================================================
Reset           Transfer in the first cycle after release
==============  ===================================================================================================================
``core_rst_n``  A bus transfer whose address phase is sampled at one of the first three ``hclk`` edges after the release gets ERROR or completes normally. Later transfers complete normally. A read never returns another register's or an earlier access's data, and a write is never performed twice. No rx tag appears until software enables the direction.
``rx_rst_n_N``  Words loaded at the first two ``rx_clk_N`` edges after the release are ignored, so a frame whose /S/ lies in them gives no result. From the eighth edge every word is taken. A frame that starts in between gives one complete result or none.
``tx_rst_n``    As for ``rx_rst_n_N``, on ``tx_clk``.
``hresetn``     ``ahb_hreadyout`` stays high. A transfer presented in the first cycle after the release is taken at the first ``hclk`` edge and completes normally after wait states.
==============  ===================================================================================================================


11 Concurrent Requests
======================

The following table states the outcome wherever two requests meet on one
register, memory or signal in the same cycle, or where the order is free.

==========================================  =============================================================================================================================================
Requests                                    Outcome
==========================================  =============================================================================================================================================
bus access and a core-side update of one    Only read-only status registers are updated by the core side, so a bus write to one gets ERROR. A plain read returns the value before or after the update. A clear-on-read returns the value before the clear and keeps the update of that cycle (section 8.2).
register in one cycle
west ToD load and bus set in one cycle      The west load wins. The set is discarded and ``TOD_STATUS`` bit 1 is set.
set and snapshot in one write               The snapshot holds the master value before the set.
reload requested while one is held          The request waits until the hold of the current reload ends, then takes the master value of that cycle. Merged requests form one reload, which is a step reload if any of them was. For a direction that has not yet returned its last reload, requests merge until it has (section 6.2).
``RELOAD_CTRL`` written while a reload is   The reload keeps the phase bound and shift with which it was issued.
in flight
record write against a search read          The record write has priority on the SRAM. The search read waits for the next free cycle.
``MATCH`` written while a search runs       The write gets ERROR and changes nothing. The running search continues.
record arriving during a search             The record may or may not be searched. It is never lost because of the search.
record arriving into a full FIFO after a    The new record replaces the head, and the taken mark of the search is not written. The host receives the old record as found, and it is not counted in ``TXFIFO_LOST``.
search has read the head slot and then
finds its match there
age tick during a search                    A record that the tick discards may still be found if the search read it first. A found record is always returned complete.
record written into a slot freed by age     The taken mark of a search that read the old record in that slot is not written, as for a full FIFO.
during a search that matches it
``MATCH_STATUS`` read as a search ends      The read returns the status before or after the end. Done and found change together.
bus access as core reset asserts            A transfer in flight ends with ERROR, unless the core side completed it before the reset reached the bus side. A read that completes returns its own data.
==========================================  =============================================================================================================================================
