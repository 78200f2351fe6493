.. ====================================================================
.. interface_defects.rst
.. Bench cases and layout run of the interface fixes
.. ====================================================================

Interface Defects D1 to D4: Bench Cases and Layout Run
======================================================

Four defects seen at the tile's ports and crossings (review rows D1 to D4)
were fixed in the RTL of commits b8e40bd and cf66912. The bench cases were
written from the interface specification and run on the RTL before the fix
(commit a20aba9), where each one fails, and then on the fixed RTL, where all
twelve runs pass at both levels.

Bench cases
-----------

The bench takes at most twelve runs, so each case is folded into an existing
run. The following table lists them with what the RTL before the fix gave.

=========  ================  ======================================================  ===================================================
Row        Run               Case                                                    Before the fix
=========  ================  ======================================================  ===================================================
D1         ``gate_idle``     ``rx_clk_2`` stopped through west loads of 1000 s and   port 2 stamped 2\ :sup:`47` - 1 s with ``ts_valid``
                             2000 s, periodic reloads off; port 2's stamps from      set, port 3 at 2000 s (6 fails)
                             60 ns after the restart against the master
D1         ``reset_core``    ``rx_clk_2`` stopped through a 30 ns core reset and a   ``ts_valid`` clear on all ten tags (10 fails)
                             west load of 42 s; ten frames on port 2 from 60 ns
                             after the restart
D2         ``registers``     results of rx port 1 dropped with ``rx_tag_ready_1``   ``lost`` clear, ``LOST_FLAGS`` 0 (2 fails)
                             low, then a disable and an enable
D2         ``reset_core``    three results of rx port 0 waiting in the FIFO at a    ``lost`` clear, ``LOST_FLAGS`` 0 (2 fails)
                             core reset
D3         ``gate_idle``     90 searches on tx port 0 polled back to back, the      0x5 read in 2 of 241 reads (1 fail)
                             search end stepping through the poll's phases
D4         ``tod_accuracy``  reloads with bound 0 and shift 0 while ``rx_clk_0``    port 0 lagged by the whole stop, -209.2 ns against
                             is stopped, then bound 0xFFFF and shift 15, then the   the expected 28 to 130 ns (8 fails)
                             restart
D4         ``gate_idle``     ``RX_PERIOD`` written 1% long while rx port 0 is       19.6 to 19.9 ns from the master against 0.2 to
                             disabled for 2 us, stamps after the enable             0.5 ns expected (8 fails)
=========  ================  ======================================================  ===================================================

On the fixed RTL the D4 reload case lags by 109.2 ns, inside its window, and
the period case stays 0.94 ns from its expected value against a tolerance of
1.54 ns. The twelve runs take 29.5 s together at the tile and 33.2 s at the
partition, under the bench's 40 s.

Weaknesses
----------

- The D3 case relies on the search speed seen in the RTL, about one core
  cycle per record, to step the search end through the poll's phases.
- The D2 disable case runs on port 1, so the partition's gate-level runs,
  which put the netlist at ``u_port0``, reach the lost state only through
  the core reset case.
- The D1 core reset case does not check ``lost``, and no case checks the
  period register's return to 1.28 ns at the direction's own reset.
- The unseen-step case of ``tod_accuracy`` was written for a port that
  missed a step while stopped. The port now takes the step at its restart,
  so the case no longer compares an overwrite with a correction where the
  seconds differ, and partition mutant 19 (``seconds_diff[36]`` stuck at 0 in
  the second-ahead compare) survives. By reasoning, not by proof, no input
  reaches it now: every step of the master reaches every direction as a
  step reload, which overwrites, and the only other reload that can find the
  seconds 2\ :sup:`36` + 1 apart is the invalid one after a core reset,
  whose phase bound is the reset value of 4 ns, while the master's
  nanoseconds are then at least about 15 ns, so the one-second reading of
  the mutant never brings the error inside the bound.

Layout runs
-----------

The fixed RTL changes the partition's pins (each direction's toggle, step
and returned toggle, the phase bound and shift held with the reload) and adds
a period gate per direction, so both levels were laid out again, with the
thread counts pinned in the makefiles.

The first partition layout (flow of commit 3cc1dfa) missed setup at
sign-off by 18.8 ps (func, SS) from ``rx_tag_ready`` to
``u_rx_fifo.rd_data[13]``, 12 endpoints and 81.5 ps in all
(``interface_defects_excerpts.txt``). The path carries three hold buffers
(144 ps), two of them from the shift-mode hold runs on the global routes,
which time their buffers at 200 MHz. After those runs the functional setup
on the global routes read -33.0 ps, where the stage's own repair had left
+9.2 ps. The same run's crossings check found the transmit read pointer's
top bit leaving through its binary flop, which synthesis of the fixed RTL
now keeps for both FIFOs; the entry lists both.

Two repairs of the routed database (``tsu_port-eco``, functional setup and
hold on extracted parasitics) stopped in their detailed route: a scan
flop's ``SE`` pin had no access point (DRT-1231), once after 169 hold
buffers and once after one. The repair moved to the global routes instead,
as a last functional run after the shift runs (``5_1_4_eco_func``). Run at
SS alone, its 25 resizings (20 of them to SLVT) took setup to +30.8 ps on
the global routes, and sign-off then passed setup but found func and shift
hold at FF 2.5 ps short on ten paths from ``rx_tag_ready``. Run at both
corners with the stage's 11 ps hold margin, it resized the same 25 cells
and added 174 hold buffers, leaving setup at +19.9 ps and hold at +9.5 ps
on the global routes.

The first tile layout with these partition views was laid out from a
synthesis database that still held the abstract of the first partition
layout: the tile's synthesis writes the partition's LEF into 1_synth.odb,
and the stage stamps reran the tile only from its floorplan when the views
changed. Sign-off's macros check found 12 differences between that abstract
and the views (every obstruction 0.041 um short on the east edge). The
tile's synthesis now takes the views among its inputs, and the tile was laid
out again from synthesis. The same sign-off run, stopped before its end,
also found:

- the crossing entries naming the master's toggle and step flops by their
  RTL names, where synthesis names them ``tod_toggle`` and ``tod_step``, and
  only the first bit of the acknowledge synchronizer's first stage (the
  entries now follow the netlist);
- an input slew of 452.8 ps at SS (limit 320 ps) on seven leaf buffers of
  the reload value bank (``u_tod_master.u_gate_reload``, 140 flops), whose
  flops drive all four partitions and spread along the strip, so its leaves
  lie up to 145 um from the gate at x = 65.7 um;
- shift hold at SS 8.2 ps short on ``scan_in[69]`` to
  ``u_tod_master.source_q``, one endpoint.

The tile laid out again from synthesis (commit 1da89f4) passed sign-off's
macros, crossings and electrical checks; the leaves of the reload value bank
no longer exceed the slew limit there. Its sign-off failed on one shift hold
endpoint, ``scan_in[69]`` to ``u_tod_master.source_q`` (-34.1 ps at SS,
-21.8 ps at TT, -16.4 ps at FF): the scan port's delay counts from the mean
arrival of its chain's clock, and this first flop of the chain sits 40 ps
later behind the west balance chain, which the flow's hold repair did not
cover. The own checks on both levels' final databases:

=====================  ================================================================
Check                  Result
=====================  ================================================================
trunk report           83 passed, 2 failed: core clock skew 103.7 ps (limit 100), spare
                       -3.7 ps; insertion 532.6 ps, gated share 85.2%, ``rx_clk`` skew
                       75.2 ps, ``tx_clk`` skew 79.4 to 79.5 ps
flat timing            748 passed, 8 failed: func setup at SS -6.6 ps at
                       ``u_port1/u_rx_fifo.rd_data[83]``, shift hold of ``scan_in[69]``
scan shift             99 of 99 chains
clocked registers      4 of 4
floorplan              29 of 29 and 24 of 24
SLVT share             2 of 2
reset simulation       86 of 86
hand-off read-back     functional views pass; shift stops on ``clock_gates.tcl``, which
                       the hand-off folders do not carry
=====================  ================================================================

The tile's sign-off ended with 27 passed and ``slack`` and ``levels``
failed (the partition's run failed on its clock pin slew); clocks passed,
setup +4.2 ps, power at the workload 43.819 mW (estimate). Not run: a
``make signoff`` of the final commit as one command from an empty build.
