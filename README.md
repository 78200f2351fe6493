# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Routed tile after the third ECO: the four port partitions in a row under the north edge, the SRAMs in the strip below, filler in the strip](runs/tile_eco3.png)

## Status

The partition and the tile both give **SIGNOFF PASS** at their own levels
(`runs/port_final.rst`; `runs/tile_eco3.rst`, a whole `signoff run` of the
tile after its third ECO on the routed database): `func` and `shift`
timing at SS, TT and FF, slew and capacitance, clock pin slew, static drop,
DRC and LVS among them. The project's own checks all pass on the final
databases, the trunk report's core_clk skew among them (97.9 ps against
100 ps). The design is not yet handed off as closed: one review row stays
open in the RTL (below).

The RTL is frozen at commit 4dcb51f. Later RTL changes need a reason from a
report, a review row or a failing test.

Closed:
- specification, interface specification, design review table and
  integration notes (`doc/`);
- RTL of every unit, with HEADER_BYTES = 96 chosen from the trial synthesis
  (`runs/port_trial_synthesis.rst`);
- the tile testbench and reference model: all twelve runs pass; at the tile,
  coverage is 99.6% of lines and 99.5% of branches, and mutants are 30 of 30
  and 20 of 20 in control logic; at the partition, 27 of 30 (3 proved
  equivalent) and 19 of 20;
- the partition to GDS with its views, and SIGNOFF PASS on it, with setup
  +32.3 ps, hold +10.2 ps, static drop 0.34% and 0 DRC and LVS faults;
- the tile to GDS: core clock trunk on M6 and M7 with five regional gates,
  tap hold delay cells, the ECO on the routed database (clock leaf split,
  named core clock balance steps, slew repair, load split of nets near the
  slew limit, setup and hold in `func`, hold in `shift` at FF and at SS,
  whole detailed route again, then cell swaps that change no wire), 0
  router violations, and its hand-off views (`make tsu_tile-handoff`);
- tile timing in both modes at every corner, by sign-off and by flat timing
  across the hierarchy; clock pin slew and every other slew;
- the clock targets on the routed tile: core_clk insertion 549.6 ps and
  skew 97.9 ps, 86.1% of core clock flops gated, every gate enable met,
  rx_clk within 191 ps and 36 ps and tx_clk within 340 ps and 33 ps in every
  partition;
- constraints for both modes at both levels;
- `make signoff` as one command (`runs/tile_eco3.rst`): both levels from the
  build cache to GDS (the tile's ECO runs, cell swaps and final stage were
  rebuilt), the partition's views, both sign-off runs and the project's own
  checks side by side;
- the project's own checks, all from that run: floorplan check (both levels
  pass), four-state reset simulation (86 passed), and on the final
  databases the scan shift simulation through all 96 chains of both levels
  (99 passed), the SLVT share, flat timing in both modes at SS, TT and FF
  (126 of 126 pass), and the trunk report (29 of 29 pass);
- CI (`.ci/run`): function checks with coverage and mutants, the partition
  flow through global placement, early sign-off at both levels and the
  floorplan check: 9 passed, 0 failed in 31 minutes in a fresh clone of
  commit b994c73 with an empty HOME, on a machine loaded with the sign-off
  runs (22 minutes on an idle machine at commit 0d94f95).

Open:
- a core reset while a port clock is stopped lets stale but complete tags
  through after the reset (review table, row S6; it stands in
  `signoff/pending` under a key of the project's own, so sign-off does not
  judge it). It needs an RTL change, and with it every stage again;
- the core_clk skew passes with 2.1 ps to spare (97.9 ps against 100 ps):
  the SRAM 1 clock, the latest sink, comes out about 9 ps later than the
  balance steps were computed to give, and each whole-tile reroute moves it;
- the slowest driver outputs on the long nets from the south strip to the
  partition inputs read 295 to 314 ps of slew at SS against 320 ps
  (sign-off, and `openroad` on the final database); each
  whole-tile reroute moves them by a few ps, so any later ECO that reroutes
  the tile must be read again for slew;
- `make signoff` now runs the tile's sign-off after the partition's, whose
  report it reads; in that order it has been run as its parts, not yet as
  one command;
- `make signoff` reruns the partition's final report and GDS merge each
  time (about 4 minutes): their report files lie outside the results that
  the stage stamps keep current;
- the partition is about 41,600 cells against the plan's 24,000, and the
  tile about 495 x 197 um against the plan's 448 x 186 um.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| rx tags delivered at line rate | 100% | 100% | bench `+test=workload`, sign-off runs |
| tx records stored | 100% | 100% | bench `+test=workload`, sign-off runs |
| rx tag latency | at most 13.665 ns | 10.765 ns | bench `+test=workload`, sign-off runs |
| core_clk insertion, skew | 595 ps, 100 ps | 549.6 ps, 97.9 ps | trunk report, tile after the third ECO |
| Gated share of core_clk flops | at least 85% | 86.1% | trunk report, tile after the third ECO |
| Gate enable setup | met | port gates +406.6 ps, configuration gate +42.4 ps | trunk report, tile after the third ECO |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 190.9 ps, 35.9 ps; tx 339.2 ps, 32.3 ps | trunk report, tile after the third ECO |
| Partition outline | about 1.2:1, 58% | 112.752 x 93.960 um, 1.20:1, 59% | `runs/port_final.rst` |
| Partition layers | M1 to M6 | M1 to M6 | partition sign-off run |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | tile floorplan |
| SLVT share | at most 32% | partition 4.9% (2,231 of 45,363 cells), tile 3.3% (1,201 of 36,820) | `make check-slvt` on the final netlists |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.34%; tile 1.01% VDD, 1.28% VSS (bump sources) | sign-off runs |
| Setup and hold, every mode and corner | 0 | partition +32.3 ps, +10.2 ps; tile +6.3 ps (func SS), +11.3 ps (FF, both modes) | sign-off runs |
| DRC and LVS | clean | both levels clean, 0 router violations | sign-off runs |
| Clock pin slew, other slew | 60 ps (TT), 320 ps | 24.7 ps at TT; 314.0 ps at SS, 258.0 ps at FF | tile sign-off run |

The tile's figures come from commit b994c73 (flow, ECO settings and steps,
cell swaps, constraints and sign-off configuration; `runs/tile_eco3.rst`):
the own checks from its `make signoff`, the sign-off figures from the whole
tile run that followed on the same databases. The partition's figures are
from its sign-off run of `runs/port_final.rst`, whose inputs have not
changed since; the partition's run within that `make signoff` gave the
same figures.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog and Python 3. Nothing else is installed beyond Debian packages
that `.ci/run` installs when missing.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design and bench at both levels, the partition flow through global placement, `signoff --early` at both levels, the floorplan check) |
| `make tsu_port-finish`, `make tsu_tile-finish` | one level to its final database and GDS (earlier stages: `-place`, `-cts`, `-grt`, `-route`) |
| `make tsu_tile-views PORT_STAGE=6_final` | the partition's LEF and Liberty for the tile, one corner a session |
| `make tsu_tile-handoff` | the tile's LEF and Liberty for the chip, beside its GDS, netlist, SPEF and SDC |
| `make tsu_tile-eco` | the ECO on the routed tile (`flow/tsu_tile/eco.mk`): clock leaf split, slew, setup and hold in `func`, hold in `shift`, then a detailed route of the whole tile; `make tsu_tile-finish` runs it first |
| `make check-trunk check-flat-timing check-slvt check-scan-shift` | the project's own checks on the final databases of both levels |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` |

`build/` may be a link to a cache folder. A flow stage reruns when the content
of its inputs changes (`scripts/stage_stamp.py`), not their dates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | tile testbench, reference model, generated vectors |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts per level, shared scan scripts |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |
