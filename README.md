# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Tile placement: four partitions in a row under the north edge, SRAMs in the strip](runs/tile_place.png)

## Status

The design is **not signed off**. Both levels are built at full size through
placement. The partition has been taken once to GDS and through most of
`signoff run` (`runs/port_final_96.rst`): slack, LVS, equivalence, crossings,
routing and power pass, slew misses by 7 ps on one net, its static drop is
1.71% against 0.5%, and the layout predates the last RTL change, so it must
be rebuilt. The tile has no clock trunk, routing or GDS yet.

Closed:
- specification, interface specification, design review table and
  integration notes (`doc/`);
- RTL of every unit, with HEADER_BYTES = 96 chosen from the trial synthesis
  (`runs/port_trial_synthesis.rst`);
- the tile testbench and reference model: all twelve runs pass, coverage and
  mutants pass at the tile (`signoff run --only lock,design,bench,coverage,mutants`);
- constraints for both modes at both levels, with `signoff run --early` giving
  PARTIAL (its best verdict) on the placed partition and on the synthesized
  tile;
- the flows of both levels through placement, with scan swap and stitch, and
  the CI gate after global placement;
- the project's own checks: floorplan check, four-state reset simulation,
  scan shift simulation, SLVT share, trunk report and flat timing scripts.

Open:
- the tile's core_clk trunk, clock trees, routing, GDS and views, and a whole
  `signoff run` at both levels (every later item waits on these);
- the partition's rebuild from the current RTL, its slew margin and its power
  grid at the core edges (`signoff/pending`);
- the crossings into the partitions miss their 941 ps bound by up to 123 ps
  at tile placement, because the bound is not yet shared between the levels
  (`runs/tile_place.rst`);
- core_clk at tile placement: -34 ps (target at placement: -47 ps, met; at
  sign-off: 0);
- a core reset while a port clock is stopped lets stale but complete tags
  through after the reset (review table, row S6);
- the partition is about 41,000 cells against the plan's 24,000, and the tile
  about 503 x 199 um against the plan's 448 x 186 um.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run and commit behind it. Figures before routing
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| rx tags delivered at line rate | 100% | 100% | bench `+test=workload`, commit 86006ba |
| tx records stored | 100% | 100% | bench `+test=workload`, commit 86006ba |
| rx tag latency | at most 13.665 ns | 10.765 ns | bench `+test=workload`, commit 86006ba |
| Gated share of core_clk flops | at least 85% | 85.6% (count) | placed tile less moved registers, commit 86006ba |
| core_clk insertion, skew | 595 ps, 100 ps | not measured | no tile clock tree yet |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | 163 to 207 ps, spread 43 ps with OCV (estimate) | global-route estimate, `runs/port_final_96.rst` |
| Gate enable setup | met | not measured | no tile clock tree yet |
| Partition outline | about 1.2:1, 58% | 112.752 x 93.960 um, 1.20:1, 57.8% | `runs/port_route_96.rst` |
| Partition layers | M1 to M6 | M1 to M6 | floorplan check, CI |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | `runs/tile_place.rst` |
| SLVT share | at most 32% | 6.8% partition, 4.7% tile | `scripts/slvt_share.py` on placed databases, commit 84cf8a6 |
| Static IR drop | 0.5% partition, 2.5% top | partition 1.71% VDD, 1.29% VSS; top not run | `signoff run`, `runs/port_final_96.rst` |
| Setup and hold, every mode and corner | 0 | partition met at sign-off (+28.2 ps setup, +8.7 ps hold); tile -123 ps at placement | `runs/port_final_96.rst`, `runs/tile_place.rst` |
| DRC and LVS | clean | partition LVS pass, 0 router violations, DRC deck not run; tile no GDS | `runs/port_final_96.rst` |

The README's figures come from commit 86006ba and the runs named.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog and Python 3. Nothing else is installed beyond Debian packages
that `.ci/run` installs when missing.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design and bench at both levels, the partition flow through global placement, `signoff --early` at both levels, the floorplan check) |
| `make tsu_port-place`, `make tsu_tile-place` | one level through placement |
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
