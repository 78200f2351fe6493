# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Routed tile after the second ECO: the four port partitions in a row under the north edge, the SRAMs in the strip below, filler in the strip](runs/tile_eco2.png)

## Status

The design is **not signed off**. Both levels are routed and streamed. The
port partition gives SIGNOFF PASS at its own level (`runs/port_final.rst`).
The tile, after its second ECO on the routed database, gives SIGNOFF OPEN
(`runs/tile_eco2.rst`): every check passes, `func` and `shift` timing at SS,
TT and FF, clock pin slew, DRC and LVS among them, except one slew item at
FF (12 pins on one net), which stands in `signoff/pending`. The project's
own checks all pass on the final databases, the trunk report's core_clk
skew among them (98.5 ps against 100 ps).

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
  named core clock balance steps, slew and hold in `func`, hold in `shift`
  at FF and at SS, whole detailed route again), 0 router violations, and
  its hand-off views (`make tsu_tile-handoff`);
- tile timing in both modes at every corner, by sign-off and by flat timing
  across the hierarchy; clock pin slew;
- the clock targets on the routed tile: core_clk insertion 551.5 ps and
  skew 98.5 ps, 86.1% of core clock flops gated, every gate enable met,
  rx_clk within 191 ps and 36 ps and tx_clk within 340 ps and 33 ps in every
  partition;
- constraints for both modes at both levels;
- the project's own checks: floorplan check (both levels pass), four-state
  reset simulation, and on the final databases the scan shift simulation
  through all 96 chains of both levels, the SLVT share, flat timing in both
  modes at SS, TT and FF (126 of 126 pass), and the trunk report (29 of 29
  pass; its pair search now keeps each pin's path set and each shared pin's
  credit, and took 20 minutes on the final tile, with the same output, where
  it had taken 57 of its 60-minute limit on a loaded machine);
- CI (`.ci/run`): function checks with coverage and mutants, the partition
  flow through global placement, early sign-off at both levels and the
  floorplan check: 9 passed, 0 failed in 22 minutes in a fresh clone of
  commit 0d94f95 with an empty HOME (later commits change the trunk report
  script and documents, which CI does not run).

Open (the sign-off item and the S6 row stand in `signoff/pending` with their figures):
- tile `electrical`: 12 pins over the 320 ps slew limit at FF (worst
  332.5 ps; 316.5 ps at SS), all loads of one 53-load net that the ECO's
  whole-tile reroute laid on M2 to M4 with 315 vias. An incremental route
  to split the net was stopped at 418,252 router violations. Next step:
  split such nets in the ECO's first run, before the reroute;
- the core_clk skew passes with 1.5 ps to spare: the SRAM 1 clock came out
  8.7 ps later than the balance steps were computed to give;
- `make signoff` has not been run as one command; its steps were run one by
  one for the figures here;
- a core reset while a port clock is stopped lets stale but complete tags
  through after the reset (review table, row S6);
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
| core_clk insertion, skew | 595 ps, 100 ps | 551.5 ps, 98.5 ps | trunk report, tile after the second ECO |
| Gated share of core_clk flops | at least 85% | 86.1% | trunk report, tile after the second ECO |
| Gate enable setup | met | port gates +405.6 ps, configuration gate +43.2 ps | trunk report, tile after the second ECO |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 190.9 ps, 35.9 ps; tx 339.2 ps, 32.3 ps | trunk report, tile after the second ECO |
| Partition outline | about 1.2:1, 58% | 112.752 x 93.960 um, 1.20:1, 59% | `runs/port_final.rst` |
| Partition layers | M1 to M6 | M1 to M6 | partition sign-off run |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | tile floorplan |
| SLVT share | at most 32% | partition 4.9% (2,231 of 45,363 cells), tile 3.3% (1,200 of 36,809) | `make check-slvt` on the final netlists |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.34%; tile 1.01% VDD, 1.28% VSS (bump sources) | sign-off runs |
| Setup and hold, every mode and corner | 0 | partition +32.3 ps, +10.2 ps; tile +9.2 ps (func SS), +11.5 ps (FF, both modes) | sign-off runs |
| DRC and LVS | clean | both levels clean, 0 router violations | sign-off runs |
| Clock pin slew, other slew | 60 ps (TT), 320 ps | 24.6 ps at TT; 12 pins of one net up to 332.5 ps at FF (**fails**) | tile sign-off run |

The tile's figures come from commit cf240ac (flow, ECO steps, constraints
and sign-off configuration; `runs/tile_eco2.rst`), with the pending list of
the landing commit, and the own checks' scripts of that commit. The
partition's figures are from its sign-off run of `runs/port_final.rst`, whose
inputs have not changed since.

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
