# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Routed tile: the four port partitions in a row under the north edge, the SRAMs in the strip below, filler in the strip](runs/tile_final.png)

## Status

The design is **not signed off**. Both levels are routed and streamed. The
port partition gives SIGNOFF PASS at its own level (`runs/port_final.rst`).
The tile's whole `signoff run` gives SIGNOFF FAIL (`runs/tile_final.rst`):
26 checks pass, DRC, LVS, static drop and `func` timing among them, and the
three faults below remain. Every clock target of the requirements is met on
the routed tile by the project's trunk report.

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
  tap hold delay cells, 0 router violations, and its hand-off views
  (`make tsu_tile-handoff`);
- the clock targets on the routed tile: core_clk insertion 559.6 ps and skew
  87.6 ps, 86.1% of core clock flops gated, every gate enable met, rx_clk
  within 191 ps and 36 ps and tx_clk within 340 ps and 33 ps in every
  partition;
- constraints for both modes at both levels;
- the project's own checks: floorplan check (both levels pass), four-state
  reset simulation, and on the final databases the scan shift simulation
  through all 96 chains of both levels, the SLVT share, the trunk report and
  flat timing in `func` at SS, TT and FF;
- CI (`.ci/run`): function checks with coverage and mutants, the partition
  flow through global placement, early sign-off at both levels and the
  floorplan check, about 20 minutes.

Open (each with its figure in `signoff/pending`):
- tile `clocks`: 8 of 4,651 flop clock pins over the 60 ps clock slew limit
  at TT (worst 130.5 ps), on a 59 um leaf net of the free-flop tree at tap 0;
  this fault was not yet listed when the run started, which makes the run
  FAIL rather than OPEN;
- tile `electrical`: 34 pins over the 320 ps slew limit at SS (worst
  357.3 ps) on two high-fanout nets; the ECO stage (`make tsu_tile-eco`)
  repairs them, but its incremental route did not finish in this pass;
- tile `slack` in `shift`: scan inputs 64 to 69 miss hold at their first
  flops by up to 54.6 ps, because the flow repairs hold in `func` only;
- flat timing in `shift` fails from the script's own shift setup (partition
  crossing bound applied to scan inputs, gate clocks without trunk latency);
  `func` passes at every corner;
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
| core_clk insertion, skew | 595 ps, 100 ps | 559.6 ps, 87.6 ps | trunk report, routed tile |
| Gated share of core_clk flops | at least 85% | 86.1% | trunk report, routed tile |
| Gate enable setup | met | port gates +405 ps, configuration gate +61.2 ps | trunk report, routed tile |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 190.9 ps, 35.9 ps; tx 339.2 ps, 32.3 ps | trunk report, routed tile |
| Partition outline | about 1.2:1, 58% | 112.752 x 93.960 um, 1.20:1, 59% | `runs/port_final.rst` |
| Partition layers | M1 to M6 | M1 to M6 | partition sign-off run |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | tile floorplan |
| SLVT share | at most 32% | partition 4.9% (2,231 of 45,363 cells), tile 3.3% (1,198 of 36,502) | `make check-slvt` on the final netlists |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.34%; tile 1.01% VDD, 1.28% VSS (bump sources) | sign-off runs |
| Setup and hold, every mode and corner | 0 | partition +32.3 ps, +10.2 ps; tile func +3.2 ps, +3.2 ps; tile shift hold -54.6 ps | sign-off runs |
| DRC and LVS | clean | both levels clean, 0 router violations | sign-off runs |

The README's figures come from commit ae1b96e and the runs named. The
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
