.. =====================================================================
.. design_review.rst
.. Failing cases of the tile architecture and their fixes
.. =====================================================================

=========================
Papeete-TSU Design Review
=========================

The architecture of the Papeete-TSU tile was worked through concrete cases
before design work: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock tree and power grid, and the design's own
hazards. Every case below failed on the architecture as first drawn. The fix
is part of the specification or the interface specification, in the section
named. Bench runs are named by their ``+test`` argument to the testbench. A
run named here covers the case. It does not mean the run passes. The rows
G1 to G11 come from the same review of release 1.1, which clocks the
register banks through gates of their own. The rows D1 to D4 are interface
defects found at the tile's ports and crossings after the RTL was frozen,
each with the bench case that failed before its fix.

1 Findings
==========

The following table lists each failing case with its severity, its fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A Sync behind two VLAN tags, three MPLS labels, IPv4 or IPv6 and UDP.
       With one registered step per tag and label the FIFO write lands at W+7
       to W+9, and the rx tag leaves 13.67 to 16.2 ns after the window ends,
       over the 13.665 ns bound.
     - The VLAN stack and the MPLS stack are each resolved in one registered
       step by parallel compares, which leaves four dependent selects and the
       FIFO write by W+5 for every stack (specification, sections 3.2 and
       3.3).
     - ``+test=deep_stacks`` (deepest stacks, start in every column, back to
       back), ``+test=workload`` (``FIGURE tag_latency_ns``)
   * - R2
     - high
     - Port 2 sends one Sync and goes idle. Its gate closes when the
       partition's FIFOs are empty, so a host match on port 2 never runs and a
       record waiting for its store slot stays there until the next frame.
     - Gate N opens for partition N's ``core_gate_en`` or a free-clock busy
       flop of ``tsu_txfifo`` N, set by a match request, an accepted record or
       a pending age tick (specification, section 6).
     - ``+test=gate_idle``, flat timing (scripts/flat_timing.tcl) for enable
       setup at the gates
   * - R3
     - high
     - The rx clock of port 1 stops, and ``rx_rst_n_1`` is asserted and
       released before the clock returns. With synchronous per-side resets the
       core side sees the old write pointer and then a jump, and sends up to
       16 stale tags.
     - The pointers and pointer synchronizers of each side are cleared
       asynchronously by that side's reset, and each side blocks on a
       synchronized copy of the other side's reset (specification, section
       1.3).
     - ``+test=reset_rx`` (including a stopped rx clock), ``+test=reset_tx``,
       ``+test=reset_core``
   * - R4
     - high
     - A core reset alone after a bus access leaves the toggle handshake out
       of step, so the bridge replays a failed access or completes every later
       access one early with the previous data. The same fault lets a core
       reset reload the port counters with a stale value, and two reloads one
       core cycle apart are missed by a port 26% of the time.
     - The bus bridge uses a four-phase level handshake under the reset rule,
       and an access in flight at a core reset ends with ERROR. A reload is
       held 16 core cycles, requests during a hold merge, receivers take their
       toggle history from the synchronized value after reset, and a reload
       caused by a core reset carries ``tod_valid`` low (interface specification, sections
       6.2, 10 and 11).
     - ``+test=reset_core``, ``+test=reset_bus``, ``+test=registers``,
       ``+test=tod_accuracy``
   * - R5
     - medium
     - Two domains send Sync with equal sequenceIds, so each host thread gets
       the other's timestamp. A query for one message type discards waiting
       records of other types, a query made before its record arrives empties
       the FIFO, and a full FIFO drops the newest record.
     - The match key is sequenceId, messageType and domainNumber. A miss
       changes nothing, a match is marked taken, the head passes taken and
       aged records, and a full FIFO replaces its oldest record, counted lost
       (interface specification, section 7).
     - ``+test=match``
   * - R6
     - medium
     - A record rate that counted records stored and matched is bounded by
       the host: five bus transfers per match allow at most 4.7% of the
       presented rate, and 256 entries fill in 964 ns.
     - ``FIGURE record_rate_pct`` counts records written into the SRAMs per
       event frame presented, in bursts of at most 256 per port. Matched
       contents are checked in a separate run (specification, section 9).
     - ``+test=workload``, ``+test=match``
   * - R7
     - medium
     - Each reload of a port counter carries up to one port cycle (1.28 ns,
       four column steps) of sampling error, redrawn at every reload, and a
       counter 200 ppm off drifts one column in 1.6 us.
     - Reloads after the first are phase comparisons corrected by a
       programmed fraction. The counter is overwritten only on the first
       reload, a master step or a large error. The accuracy is 1.7 ns at the
       reset values with port clocks within 100 ppm (interface specification, section 6.3).
     - ``+test=tod_accuracy``
   * - R8
     - medium
     - Frame A ends in /E/ without /T/, and frame B starts in the same word.
       A's window stays open to byte 127 and overlaps B's, so B gets no tag
       or A is tagged with B's fields.
     - The window also ends at /E/, at any other control or invalid block and
       at the next /S/, and gives one result marked not parsed (interface,
       section 3.2).
     - ``+test=window_cut``
   * - R9
     - medium
     - An outline sized at 58% on a netlist of plain flops reaches 63 to 65%
       once scan flops are swapped in, before clock tree and repair.
     - Starting utilization is counted on the scan netlist with every flop at
       ``SDFHx1`` area, which gives about 101 um x 84 um and a tile of
       448 um x 186 um (specification, section 7).
     - floorplan check (scripts/check_floorplan.py)
   * - R10
     - medium
     - Latencies planned from 430 to 520 ps give 1.05 x 520 - 0.95 x 430 =
       137 ps of skew with 5% OCV, over the 100 ps limit.
     - Every core clock region gets one nominal latency of 480 ps with at
       most 50 ps of nominal spread, which leaves 45 ps for OCV
       (specification, section 6).
     - trunk report (scripts/trunk_report.tcl), flat timing
       (scripts/flat_timing.tcl)
   * - R11
     - medium
     - A split of 1% in the partition and 2% at the top, with bumps
       alternating VDD and VSS on one 40 um grid, gives 2.2 to 4.5% at the
       top, and a 6 mW SRAM draws more than one bump's share.
     - The split is 0.5% and 2.5%. Each rail has its own 50 um bump grid,
       offset by half a pitch, modelled as 16 um sources on M9, and each SRAM
       lies under a bump pair (specification, section 7.3).
     - signoff ir
   * - P5
     - medium
     - The trim stage narrowed the spread of late arrivals, with the
       partitions' registers from their timing views. The trunk report
       measures the latest late arrival against the earliest early one, and
       the views read the partitions' registers up to 15 ps early against
       flat timing, so the trim reported 32.4 ps while the trunk report read
       105.3 ps of skew.
     - The trim measures the skew as the trunk report does, less the
       shared-path credit, with the latency inside each partition read from
       flat timing of the routed tile in a session before it
       (``flow/tsu_tile/trim_flat.tcl``). Its figure before the swaps was
       129.0 ps against 128.2 ps from flat timing.
     - Trunk report (core_clk skew)
   * - P6
     - medium
     - The trim stage sped up the port 0 region's tap and delay chain. The
       scan inputs' budgets refer to the core clock's mean arrival, so the
       swaps moved the launch of the scan inputs against the configuration
       flops at the end of their chains, and shift hold read -0.9 ps at the
       typical corner in flat timing. The trim checked the functional mode
       only.
     - The trim leaves the trunk, the regions' taps and everything above
       them alone. After the skew session, one session at each of the other
       corners and in shift mode takes back every swap on a path whose setup
       or hold falls below 5 ps, or below where it stood before the trim.
     - Flat timing (shift hold at SS, TT and FF)
   * - R12
     - note
     - Back-to-back 64-byte tx event frames arrive every 3.36 ns, faster
       than the store rate of one per 3.765 ns, so a long burst overflows the
       transmit crossing FIFO.
     - None, because the store rate is a requirement. A burst of 45 frames is
       absorbed, 85 always lose records, and a drop is counted and flagged on
       the next record (interface specification, section 5.3).
     - ``+test=burst``
   * - S1
     - high
     - An asynchronous clear of FIFO pointers or bridge flops by another
       domain's reset can clear a flop in the live domain mid-cycle, which
       gives a false or mixed tag or a repeated bus write.
     - Each side clears only its own flops asynchronously, by its own reset,
       and blocks and clears synchronously on a synchronized copy of the other
       side's reset. Pointer synchronizers have one stage more than reset
       synchronizers (specification, section 1.3).
     - ``+test=reset_rx``, ``+test=reset_tx``, ``+test=reset_core``,
       ``+test=reset_bus``
   * - S2
     - medium
     - A search reads the head slot of a full FIFO, a new record then
       overwrites that slot, and the search finds its match there. Marking
       the slot taken destroys the newest record.
     - The taken mark is cancelled. The host still receives the old record,
       which is not counted lost (interface specification, section 11).
     - ``+test=match``
   * - S3
     - medium
     - The meaning of a tap word with the marker flag was undefined, so the
       AM correction and the parser's handling of that word could differ
       between blocks.
     - The flag marks the first word after a removed or to-be-inserted
       marker. The word carries ordinary blocks, its valid has the usual
       meaning, and the parser treats it as any word (interface specification, section 3.1).
     - ``+test=deep_stacks`` (starts in column 3 with and without the flag)
   * - S4
     - medium
     - A port could not tell a small step of the master time from sampling
       error, so a step below the phase bound was only corrected by a
       fraction at each reload.
     - The partition port ``tod_step`` marks a reload after a master load or
       set, and the port overwrites its counter (interface specification, section 6.2).
     - ``+test=tod_accuracy``
   * - S5
     - medium
     - Ageing by comparison with the master time discarded fresh records when
       the master stepped forward.
     - Ageing uses a free-running tick and a saved tail pointer, so a record
       lives one to two tick periods (interface specification, section 7).
     - ``+test=match``
   * - S6
     - medium
     - The core domain is reset while a port clock is stopped. The port side
       never sees the core reset, so its write pointer keeps its value, and
       the entries written before the reset are read out as complete but
       stale tags once the core reset ends.
     - A core reset clears a done flag on the read side of each crossing
       FIFO. The read side stays empty until the write side has cleared its
       pointer and acknowledged, whenever its clock runs again, and the
       direction drops its frames and holds ``ts_valid`` low until then
       (specification, section 1.3; interface specification, section 10.1).
     - ``+test=reset_rx``, ``+test=reset_tx`` (both fail on the RTL of
       commit 4dcb51f)
   * - S7
     - medium
     - Two /S/ blocks in one word (a start, an idle block, a start in column
       3) lost the second frame, because the tap reported only the first
       start of a word.
     - The tap reports the last /S/ of a word. The earlier frame is shorter
       than three blocks and may give no result (interface specification,
       section 3.2).
     - ``+test=window_cut``
   * - S8
     - medium
     - A port direction that never sees a core reset, because its clock was
       stopped through it, keeps ``ts_valid`` set and stamps frames with its
       old time of day once the direction is enabled again.
     - The direction takes the core reset from its crossing FIFO's handshake
       and clears ``ts_valid`` until the next valid reload (specification,
       section 1.3).
     - ``+test=reset_rx``, ``+test=reset_tx`` (``ts_valid`` checks; fail on
       the RTL of commit 4dcb51f)
   * - S9
     - low
     - A bus transfer waits while ``hclk`` is stopped through a core reset.
       Its outcome was not stated.
     - No change. The core side performs it once after the reset, on the
       registers as reset, and the transfer ends normally (interface
       specification, section 10.1).
     - ``+test=reset_bus``
   * - P1
     - medium
     - The core clock balance of the routed tile rested on ECO steps that
       named generated instances (balancing chain and tree buffers). Any
       upstream change renames them, so the steps would fail or, worse,
       leave the tree unbalanced.
     - The flow balances the taps on global routes (as after the tree), and
       the trim stage swaps threshold-voltage flavours of the core clock's
       buffers and gates below the taps on the routed database, from the
       extracted arrivals. No committed file names a generated instance.
     - ``make signoff``, trunk report (core_clk skew)
   * - P2
     - medium
     - The recorded whole-tile reroute ran at 14 threads and ``make signoff``
       at 8. Detailed routing depends on the thread count, so the command
       would not have repeated the recorded database.
     - The thread count of every stage is pinned in the flow makefiles, and
       no target or command line sets it.
     - ``make signoff`` run record
   * - P3
     - medium
     - The configuration stops' clock leaves the trunk at the west tap, so a
       configuration flop shares only about 45 ps of path with a port
       region's sinks. At about 545 ps of insertion, a sink's early arrival
       lies about 70 ps below its late one (5% derate each way, and faster
       early slews), so the late arrivals may spread by only about 30 ps
       within the 100 ps skew target.
     - Open for the structure, which would need a configuration gate at
       each tap. The trim stage slows the configuration stops' trees and
       delay chains and speeds the partitions' feeds and port gates, against
       the skew as the trunk report measures it (section P5).
     - Trunk report (worst pair and its shared-path credit)
   * - P4
     - medium
     - The drivers of the long nets from the south strip to the partition
       inputs read 295 to 314 ps at the slow corner against the 320 ps
       limit. Their extracted slew is up to 34% above the estimate of their
       global routes, so repair before routing did not see them.
     - Slew is repaired 30% clear of the limit at every stage, and nets near
       it are split or buffered on the global routes before the one
       detailed route. A faster flavour on the routed database is the last
       step only.
     - Sign-off electrical check (slew per corner)
   * - G1
     - high
     - A status flag or counter behind the configuration gate or a bank gate
       misses an event, a clear or a core reset when its gate's enable lacks
       that term, and keeps a wrong value with no sign at the registers.
     - The enable of every gated bank holds the core reset, the bank's clear
       and its event. ``set_discarded_q`` and ``rx_lost_q`` stay on the free
       ``core_clk`` (specification, section 6.1).
     - ``+test=registers``, ``+test=match``, ``+test=reset_core``, the
       mutants of sign-off
   * - G2
     - high
     - A bank gate at the far end of the configuration trunk is a second gate
       in series. With a tree between the stop and the gates, the bridge's
       read bank reached about 680 ps of insertion (estimate), over the
       595 ps limit.
     - The bank gates on each configuration stop hang on a buffer of their
       own with no tree above them, each is balanced as its own group, and
       every bank gate is sized to ``ICGx2`` (specification, sections 6.1 and
       6.3).
     - Trunk report (scripts/trunk_report.tcl, ``make check-trunk``)
   * - G3
     - high
     - Release 1.0 measured 97.6 ps of core clock skew, above the 95 ps that
       the trunk report allows with its 5 ps of spare, and the bank gates add
       their delay in series below the regional gates.
     - The configuration flops behind bank gates are balanced per gate, and
       the trunk report fails with less than 5 ps of spare (specification,
       sections 6.1 and 6.3).
     - Trunk report (core_clk skew)
   * - G4
     - high
     - ``tx_clk`` at ports 0 and 3 with a bank gate in series. The tile's
       feed took 125 to 126 ps in release 1.0, so the partition's tree must
       stay within about 224 ps of the 350 ps limit, and the first gated
       partition tree reached 244 to 250 ps at placement.
     - The tile gives ``tx_clk`` a placed, balanced feed, the partition's
       clock roots put each gate in place of a buffer stage with one level of
       leaf buffers below it, and the parser's words are gated per half word
       (specification, sections 6.1 to 6.3).
     - Trunk report (``tx_clk`` insertion per partition)
   * - G5
     - medium
     - The wrapper's ``ICGx1`` drives the root of its tree across its bank,
       where it is slow and sensitive to load: 52.5 ps against 39.7 ps for
       ``ICGx2`` at 5 fF, and 84.6 ps against 56.0 ps at 10 fF (SS).
     - The flow sizes every bank gate of the top to ``ICGx2``, and every
       bank gate of the partition, which drives up to four leaf buffers, to
       ``ICGx5`` (specification, sections 6.1 and 6.2).
     - Trunk report (bank gate rows)
   * - G6
     - medium
     - Hold moves into the gated banks. Chains stitched by location take
       scan inputs between trees clocked up to 60 ps apart, and the first
       gated partition needed 6,672 hold buffers and was still short of its
       margin.
     - Each chain takes the flops of one clock net together, net after net.
       Where a chain passes from one net to the next, the crossing is
       repaired by hold buffers (specification, section 8).
     - Sign-off hold at both levels, hold cell counts
       (scripts/hold_cells.tcl)
   * - G7
     - high
     - In the shift constraints the gated flops have no clock, because
       OpenSTA passes no clock edge through a gate whose test enable is held
       at 1. Without generated clocks, 3,888 of the 4,671 register clock
       pins of the 1.0 tile netlist have no arrival.
     - Every gate output of both levels gets a generated clock of the clock
       port that feeds it (specification, section 8).
     - ``make check-clocked``
   * - G8
     - low
     - The banks left with hold multiplexers are clocked on every cycle and
       keep the clock pin power that they had in release 1.0.
     - None. The FIFO read data is on the partition's worst setup path, the
       bus side runs on ``hclk``, the event of ``rx_lost_q`` comes from an
       input port, the enables of ``count_q`` and ``old_count_q`` of
       ``tsu_txfifo`` are deep logic, and the rest are banks under 8 flops
       (specification, section 6.1).
     - Synthesis counts (specification, section 2.1)
   * - G9
     - low
     - The tap input requirement of about 85 ps at FF is met in two pieces,
       45.6 ps per pin in the partition and 82.2 ps at the tile, and 1,609
       of the partition's 1,625 scan input hold buffers exist only for its
       15 ps margin.
     - The partition repairs hold to 11 ps and the tile builds its tap
       chains to 6 ps, from the losses that release 1.0 measured. The split
       of the tap budget between the levels is kept, because each level's
       sign-off must pass on its own (specification, section 9).
     - Hold cell run and hold margin run of release 1.0
   * - G10
     - low
     - The gate table and counts of the documents were out of date with the
       RTL, which gates the parser's words per half word.
     - The tables and counts follow the RTL (specification, sections 2.1 and
       6.1).
     - Specification, sections 2.1 and 6.1, trunk report (bank gate
       classes)
   * - G11
     - medium
     - ``rx_tag_ready`` comes from a tile input through two buffers, so it
       reaches a partition about as early as the clock reaches its
       ``core_gclk`` pin. The gated partition's view asked 47 ps of hold at
       that pin at FF (28 ps in release 1.0), and the tile could add no delay
       without a setup miss on the same wire (32.5 ps of setup slack at SS).
     - The partition's minimum input delay of ``rx_tag_ready`` is 70 ps
       before its mean clock arrival, so that the partition adds the delay
       on its short paths only (specification, section 9).
     - Sign-off hold at both levels, flat timing
   * - D1
     - high
     - A port clock stops while the master issues two reloads (two west
       loads, or the invalid reload after a core reset and the step reload
       of the next load). The direction saw only the parity of its one
       toggle and took neither: its tags kept the time of before the loads
       with ``ts_valid`` set, or kept ``ts_valid`` low after a core reset.
     - A handshake per direction: the direction returns its toggle once it
       has taken a reload, the master merges the requests that come before
       then, and a direction that returns late gets one more reload
       (interface specification, sections 6.2 and 6.3).
     - Bench ``+test=gate_idle`` (two west loads through a stop of
       ``rx_clk_2``) and ``+test=reset_core`` (a core reset and a load
       through a stop of ``rx_clk_2``)
   * - D2
     - medium
     - Results are dropped while ``rx_tag_ready`` is low, then the direction
       is disabled and enabled, or a core reset discards results that wait
       in the crossing FIFO. The lost state was cleared with the frame state,
       so the next result carried ``lost`` = 0 and ``LOST_FLAGS`` missed it.
     - Only the direction's own reset clears the lost state, and every core
       reset sets it when it reaches the direction (interface
       specification, section 5.4).
     - Bench ``+test=registers`` (disable with results dropped) and
       ``+test=reset_core`` (core reset with results in the FIFO)
   * - D3
     - low
     - A search that finds its record set found one cycle before done, so a
       ``MATCH_STATUS`` read in that cycle returned 0x5 (busy and found, not
       done), about once in ninety back-to-back reads.
     - Found is set with done (interface specification, section 11).
     - Bench ``+test=gate_idle`` (90 searches polled back to back)
   * - D4
     - medium
     - ``RELOAD_CTRL`` rewritten while periodic reloads run, or a period
       written while its direction is disabled. The phase bound, the shift
       and the period crossed into the port clocks through one flop each,
       unqualified, so a reload or the counter could use a mix of old and
       new bits. The crossing entries and constraints called these fields
       static, which they are not.
     - The bound and shift are held with each reload's value and captured
       with it, and the counter takes the period only while its direction's
       synchronized enable is high (interface specification, sections 6.2
       and 8.2).
     - Bench ``+test=tod_accuracy`` (``RELOAD_CTRL`` rewritten while a
       stopped port holds a reload) and ``+test=gate_idle`` (period
       written while disabled); sign-off crossings at both levels
