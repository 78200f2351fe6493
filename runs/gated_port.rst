.. ====================================================================
.. gated_port.rst
.. First builds of the partition with bank gates
.. ====================================================================

Partition With Bank Gates
=========================

These runs built ``tsu_port`` with the bank gates of release 1.1 (50 gates,
specification section 6.1) from the gated netlist to the final database,
in ``build/`` at the thread counts pinned in the flow makefiles (12). The
partition's outline is the one that ``flow/tsu_port/outline.tcl`` derives
from the gated scan netlist: 103.248 x 86.400 um (8,921 um2), against
112.752 x 93.960 um (10,594 um2) in release 1.0. Clock figures are at SS
with the placement estimate and 5% OCV, read from the registers' clock pins
(clock gate pins left out), unless a line says otherwise.

Clock Tree
----------

The stock tree builder, given the 38 gates of the first gated netlist as
sinks, put them three levels below the pin and the ungated flops behind
three delay buffers of its latency balancing. The registers' late arrival
reached 250.6 to 281.0 ps on rx_clk, against 188 ps at most in release 1.0.
With the tile's tx_clk feed of 125 ps, that leaves no room under the 350 ps
limit at ports 0 and 3.

``flow/tsu_port/clock_roots.tcl`` now builds the top of each port clock
before the tree builder runs: one root buffer drives every bank gate and a
branch buffer over each group of ungated flops, so that a gate stands in
place of a buffer stage. Each step below was one run of the tree builder on
the same placed database.

=============================================================  ===============  ===============
Step                                                           rx_clk (ps)      tx_clk (ps)
=============================================================  ===============  ===============
stock tree over the gates                                      250.6 to 281.0   245.9 to 277.8
root buffer, gates and branch buffers of 160 flops             179.9 to 240.1   193.8 to 253.1
bank gates sized to ICGx2                                      179.9 to 231.0   193.8 to 244.5
parser words gated per half word, branches of 120 flops        182.3 to 242.7   193.1 to 250.7
each gate moved to the centre of its flops                     188.8 to 244.2   190.1 to 244.3
after the tree stage's repair (flow)                           194.0 to 240.6   187.9 to 250.3
=============================================================  ===============  ===============

The latest registers are the FIFO entries, whose 128 flops spread over the
whole FIFO, so that their gate drives a long first net and the leaf buffers
long last ones. A tree below a gate of 256 flops took a third level (35 ps
more), which the half-word gates of the parser avoid.

Scan Chains and Hold
--------------------

With chains stitched by location, most scan inputs came from a flop on
another tree, up to 60 ps earlier, and hold repair after the tree stopped
at the buffer limit with 6,672 buffers and -5.1 ps left (RSZ-0060). Chains
that take one clock net's flops together (``flow/common/scan.tcl``) left
4,050 buffers and met 15.0 ps. With the margin of 11 ps that the hold
margin run of release 1.0 supports (``hold_margin_1.0.txt``), the tree stage
added 2,281 hold buffers and global routing 849 (1.0: 3,681 in all).

The route converged like release 1.0's (13,459 violations after the first
pass, 0 at the end). The final database holds 35,232 cells without filler
and taps, with 7,277 scan flops and 50 clock gates (1.0: 45,363).

Sign-off of that database, ``--only power,slack,clocks``:

::

    FAIL  slack        40 of 42 items passed, 207 s
          fail hold/func/FF: -0.001537 ns (at least 0), u_tx_tod.diff_q[51]$_DFF_P_/QN to u_tx_tap.data_q[63]$_DFF_P_/SI; 1 of 14237 endpoints miss
          fail hold/shift/FF: -0.00643 ns (at least 0), tx_tap_data[125] to u_tx_tap.data_q[125]$_DFF_P_/D; 72 of 14237 endpoints miss, by 0.1778 ns in all
    PASS  power        6 of 6 items passed, 300 s

Power at the workload (SS) is 5.488 mW, the sum of sign-off's table
(``power/instances.tsv``), against 12.210 mW in release 1.0.

The shift misses come from the reference of the tap inputs. In shift the
gated flops take their gates' generated clocks, so the mean arrival of
tx_clk, which the tap inputs count from, covers only the ungated flops and
lies about 15 ps earlier than in func, while the flow repairs hold with the
functional constraints alone. The partition's global route stage now repairs
hold in shift as well, one corner a session (``flow/tsu_port/flow.mk``). The
first such run read the kit's sequential views, in which a gate whose test
enable is held at 1 passes no edge: its generated clock started with no
latency (85.7 ps at a FIFO entry flop against 222.2 ps in func), and the run
added 1,555 hold buffers against misses of up to 61.2 ps that sign-off does
not see. With the views that sign-off uses (unconditional clock gate arcs,
``flow/common/open_gates.tcl``), the fast corner run found 298 endpoints,
worst -8.35 ps, and added 357 buffers; the slow corner run found none.

The second build took the shift hold runs and was routed again from the
global routes (35,589 cells). Its full sign-off, ``signoff run
signoff/tsu_port.toml -j 3``, in 36 minutes:

::

    FAIL  crossings    10 of 11 items passed, 492 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_rx_fifo.rd_ptr[3] (core_clk) to u_rx_fifo.u_rd_gray_sync.stage_q[3] (rx_clk).
    PASS  slack        42 of 42 items passed, 701 s
    PASS  power        6 of 6 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 2178 s
    FAIL  record       11 of 18 items passed, 0 s
          fail power_mw: 5.4969, recorded as 12.21 (within 0.244)
          fail die_area_um2: 8920.6, recorded as 10594 (within 212)
    SIGNOFF FAIL tsu_port (not signed off): 26 passed; failed: crossings, record

Setup slack is +27.3 ps and hold slack +1.2 ps over both modes at SS and FF,
and power at the workload 5.497 mW. Synthesis kept the receive FIFO's binary
read pointer flop for the Gray pointer's equal top bit, so the crossing left
the listed names; the list now names that flop, and ``--only crossings``
then passed 11 of 11. The record check compares with the figures recorded
for release 1.0, which the bank gates change by design; that row stands in
``signoff/pending`` until the 1.1 sign-off records them.

Mutants on the current RTL (``--only design,bench,coverage,mutants``):
survivors 6, 7 and 108 as in release 1.0, and 8, the clock inverted at the
clock pin of FIFO entry 0's gate, which writes the entry half a cycle early
with the same data and changes no output in a simulation without delays.

Not run on these databases: the tile around them, and flat timing.
