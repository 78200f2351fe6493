# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Routed tile: the four port partitions (blue) under the north edge, the SRAMs (green) and the top's placed cells (grey) in the south strip, and the core clock trunk (orange) up the west edge and along the top of the strip, with the five regional gates (red) and their taps (black)](runs/trim.png)

## Status

Both levels give **SIGNOFF PASS**, and every own check passes, on
databases of the committed flow, but not yet from one `make signoff` of an
empty build. The partition passed on the rebuild from an empty build
(`runs/rebuild.rst`, 27 checks). The tile passed (30 checks) with the trim
stage of commit 24c3537, run on the rebuild's detailed route
(`runs/trim.rst`): the trim now measures the core_clk skew as the trunk
report does, with the latency inside the partitions from flat timing, and
checks every swap at the fast corner and in shift mode. On that database the
trunk report reads 97.6 ps of core_clk skew (limit 100), flat timing passes
126 of 126, and the tile's worst setup is +13.8 ps. The earlier stages were
taken over from the rebuild, since the change moved only the trim settings
out of `flow/tsu_tile/eco.mk`.

Closed:
- specification, interface specification, design review table (rows S6,
  S8, S9 and P1 to P6) and integration notes (`doc/`);
- review row S6: a core reset while a port clock is stopped now discards the
  entries written before it (`runs/bench_stopped_clock.rst`), and the
  gate-level runs of sign-off pass the bench cases at both levels;
- the tile testbench and reference model: all twelve runs pass at both
  levels; coverage at the tile 99.6% of lines and 99.5% of branches;
  mutants at the tile 30 of 30 and 19 of 20 in control logic; at the
  partition, after the time-of-day case of commit 14d65eb, 27 of 30 with 3
  proved equivalent and 19 of 20 in control logic (`signoff run
  signoff/tsu_port.toml --only lock,design,bench,mutants`);
- the tile flow without named steps: thread counts pinned per level (12 for
  every stage, 4 for the partition's views), one detailed route, stage
  stamps by content, and a trim stage that names no instance;
- the tile's sign-off with the trim stage of 24c3537 (`runs/trim.rst`):
  routing, DRC and LVS pass, so the fix of commit 04187f7 (extraction in a
  session of its own) holds;
- `make handoff` and its read-back (`make check-handoff`): LEF, Liberty and
  GDS pins agree at both levels, and each netlist links with its SPEF and
  both modes' SDC;
- own checks on the trim run: trunk report 29 of 29, flat timing 126 of 126,
  SLVT share, hand-off read-back; on the rebuild: floorplan check at both
  levels, scan shift through every chain of both levels (99 checks), and
  the four-state reset simulation (86 passed), which the swaps do not
  affect and which were not run again;
- `signoff/pending` holds no row;
- CI (`.ci/run`): 9 passed, 0 failed in 21.3 minutes in a fresh clone of
  commit 7369936 with an empty HOME, on a machine loaded with a detailed
  route. Later commits change comments of the trim stage, the stage stamps'
  list of report scripts, and documents.

Open:
- `make signoff` has not yet run to its end as one command from an empty
  build. A run of commit befb8f5 (the former trim stage) went through the
  partition's flow and sign-off (SIGNOFF PASS, 27 checks) and the tile's
  stages to global routing in 166 minutes, and was stopped during the
  tile's detailed route by a kill meant for another build
  (`runs/signoff_rehearsal.rst`). Its detailed router went on alone and
  gave the same database as the rebuild's route, on which the trim stage of
  the landing commit kept the same swaps and the trunk report read the same
  97.6 ps. From the stage times, one command takes about 4 h 50 min;
- the core_clk skew passes with 2.4 ps to spare. Its late end is the
  partition's ungated registers at port 0 and its early end the
  configuration stop at port 0, whose slowing the shift hold check limits
  (review row P3: the configuration stops share only the trunk's root and
  corner with the port regions);
- mutant survivors that the bench cannot reach from the tile's ports, each
  by reasoning and not by proof: at the partition, the transmit FIFO's
  acknowledge synchronizer without reset, the core gate enable's reset term
  inverted (the tile holds the gate open during reset), the receive
  time-of-day toggle synchronizer's last stage inverted (the edge detector
  sees both of its inputs inverted) and, in control logic, the transmit
  parser's `open_q` term of the word counter; at the tile, the receive
  FIFO's `!rd_blocked` term of the load enable;
- hand-off of release 1.0 (trunk report excerpt of a release run, release
  section) waits for one `make signoff` with SIGNOFF PASS and every own
  check passing;
- the partition is 45,363 cells against the plan's 24,000 and the tile
  217,897 placed cells against the requirements' estimate of about 109,000
  (specification, section 2.1, with the causes).

The RTL was frozen at commit 4dcb51f. Commit ea4225d replaces it as the
frozen RTL, for review row S6: a core reset while a port clock was stopped
let entries written before the reset out as stale tags and records
(`runs/bench_stopped_clock.rst`). Later RTL changes need a reason from a
report, a review row or a failing test.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run behind it. The partition's figures come from
the rebuild of `runs/rebuild.rst` (RTL of ea4225d, flow of a459f5e), the
tile's from the trim run of `runs/trim.rst` (trim stage of 24c3537 on the
rebuild's detailed route), thread counts as pinned, unless the source says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| rx tags delivered at line rate | 100% | 100% | bench `+test=workload`, sign-off runs of the rebuild |
| tx records stored | 100% | 100% | bench `+test=workload`, sign-off runs of the rebuild |
| rx tag latency | at most 13.665 ns | 10.765 ns | bench `+test=workload`, sign-off runs of the rebuild |
| core_clk insertion, skew | 595 ps, 100 ps | 543.3 ps, 97.6 ps | trunk report of the trim run |
| Gated share of core_clk flops | at least 85% | 85.5% | trunk report of the trim run |
| Gate enable setup | met | port gates +402.6 ps or more, configuration gate +132.0 ps | trunk report of the trim run |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 187.4 to 188.8 ps, 32.5 ps; tx 286.2 to 314.8 ps, 32.4 to 32.5 ps | trunk report of the trim run |
| Partition outline, die area | about 1.2:1, 58%; at most 10,595 um2 | 112.752 x 93.960 um, 10,594 um2 | partition sign-off of the rebuild |
| Tile die area | at most 97,500 um2 | 494.64 x 197.10 um, 97,494 um2 | tile floorplan of the rebuild |
| Partition layers | M1 to M6 | M1 to M6 | partition sign-off run |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | tile floorplan |
| SLVT share | at most 32% | partition 5.3% (2,407 of 45,363 cells), tile 3.4% (1,227 of 36,445) | `make check-slvt` of the trim run |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.32%; tile 1.02% VDD, 1.28% VSS (bump sources) | partition sign-off of the rebuild, tile sign-off of the trim run |
| Setup and hold, every mode and corner | 0 | partition +20.0 ps, +7.8 ps; tile setup +13.8 ps (func SS), hold +7.1 ps (func FF), +5.1 ps (shift FF, `scan_in[68]`); flat timing setup +6.8 ps (func SS), hold +7.8 ps (FF) | partition sign-off of the rebuild; tile sign-off and `make check-flat-timing` of the trim run |
| DRC and LVS | clean | clean at both levels | partition sign-off of the rebuild, tile sign-off of the trim run |
| Clock pin slew, other slew | 60 ps (TT), 320 ps | 29.6 ps at TT; 266.7 ps at SS, 256.6 ps at TT, 261.5 ps at FF | tile sign-off of the trim run |
| Power at the workload | reported | partition 12.21 mW; tile 79.21 mW (SS, an estimate: the SRAM has a typical view only) | partition sign-off of the rebuild, tile sign-off of the trim run |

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
| `make tsu_tile-grt` | global route, then the repair runs on the global routes (`flow/tsu_tile/eco.mk`): clock leaf split and load splits, `func` repair, `shift` hold at FF and at SS |
| `make tsu_tile-route` | the one detailed route, then the trim stage's cell swaps on the routed database (`flow/tsu_tile/trim.mk`) |
| `make tsu_tile-picture` | the tile's layout picture from its final database, 900 and 2400 pixels wide |
| `make handoff`, `make check-handoff` | the hand-off views of both levels under `build/handoff` with a manifest, and their read-back |
| `make check-trunk check-flat-timing check-slvt check-scan-shift check-handoff` | the project's own checks on the final databases of both levels |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, `signoff run` at both levels and the project's own checks; stage times in `build/signoff/stages.log` |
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
