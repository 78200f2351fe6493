# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Routed tile: the four port partitions (blue) in a row under the north edge, the SRAMs (green) and the top's placed cells in the strip below, the core clock trunk along the top of the strip](runs/rebuild.png)

## Status

Both levels were rebuilt from an empty build folder with the RTL that fixes
review row S6 and a tile flow that rebuilds itself (`runs/rebuild.rst`,
commits ea4225d to a459f5e, sign-off configuration of 2f28bd8). The former
ECO's repair runs now sit between global and detailed routing, the tile is
detail-routed once, and the core clock is trimmed on the routed database by
a computed stage that names no instance in any committed file. The run went
stage by stage, as `make signoff` runs them, not yet as the one command.
Scan shift passed through all chains of both levels (99 checks).

The partition gives **SIGNOFF PASS** on the rebuild (27 checks, its third
run; the second failed `mutants` on the same draw, below). The tile does
**not** pass: its sign-off failed `routing`, `drc` and `lvs` (26 checks passed), because the trim
stage wrote its database after `extract_parasitics`, which drops the wires'
patches (26,936 minimum-area and 4,074 corner-spacing faults on M2 to M7, and
7 M2 shapes of the database missing from the GDS). Every other check of the
tile that finished passed, timing of both modes at SS, TT and FF, slew,
capacitance, clocks, crossings, power, IR drop, gate-level runs and mutants
among them. Commit 04187f7 extracts in a session of its own and reads the
SPEF in the trim session; that fix has not yet been run through sign-off.
The own checks found two misses (core_clk skew 105.3 ps against 100 ps,
shift hold -0.9 ps at TT in flat timing), both in `signoff/pending`.

Closed:
- specification, interface specification, design review table (review rows
  S6, S8, S9 and P1 to P4 added) and integration notes (`doc/`);
- review row S6: a core reset while a port clock is stopped now discards the
  entries written before it, through a done-and-acknowledge handshake in each
  crossing FIFO; the bench cases (in `reset_rx`, `reset_tx`, `reset_bus`)
  fail on the RTL of 4dcb51f and pass on the RTL of ea4225d
  (`runs/bench_stopped_clock.rst`), and the gate-level runs of sign-off
  pass them at both levels;
- the tile testbench and reference model: all twelve runs pass; coverage at
  the tile 99.6% of lines and 99.5% of branches; mutants at the tile 30 of
  30 drawn and 19 of 20 in control logic (survivor: the read side's
  `!rd_blocked` term of the load enable, which the load's priority behind
  the clear makes unobservable by reasoning, not proved);
- the tile flow without named steps: thread counts pinned per level (12 for
  every stage, 4 for the partition's views), stage stamps that keep an
  unchanged level's final report and GDS merge, slew repaired 30% clear of
  the limit, and stage times in `build/signoff/stages.log`;
- `make handoff` and its read-back (`scripts/handoff_check.sh`, in `make
  signoff`), seen to fail on a damaged copy of the views;
- `make check-handoff` on the rebuild: LEF, Liberty and GDS pins agree at
  both levels, and each netlist links with its SPEF and both modes' SDC;
- own checks on the rebuild: floorplan check at both levels, SLVT share,
  scan shift through every chain of both levels, the four-state reset
  simulation (86 passed), flat timing 124 of 126 and the trunk report apart
  from the skew (insertion, gated share, every gate enable, rx and tx per
  partition);
- CI (`.ci/run`): 9 passed, 0 failed in 26.3 minutes in a fresh clone of
  commit 2f28bd8 with an empty HOME, on a machine loaded with the tile's
  sign-off (20.6 minutes at commit bbe71c1). Later commits change the trim
  stage, which CI does not run, and documents.

Open:
- the core_clk skew over the top and all partitions reads 105.3 ps against
  100 ps in the trunk report of the rebuild (`make check-trunk`, flat, SS;
  late a register inside partition 2, early a configuration flop at the
  port 2 stop). It stands in `signoff/pending` under a key of the project's
  own. The trim stage balances against the partitions' views, which read
  their registers up to 15 ps early against flat timing; it needs the flat
  arrivals (`runs/rebuild.rst`);
- the tile's own setup slack on the routed database is 0.0 ps
  (`u_regs.cfg_reload_interval[13]`): the repair met +10 ps on the estimates
  of the global routes, and the extracted routes took it. A setup step of
  VT swaps in the trim stage (`repair_timing -sequence vt_swap`) crashed
  OpenROAD in `grt::GlobalRouter::addDirtyNet` and was taken out;
- `make signoff` has not yet been run as one command from an empty build.
  Its stages were run one after another (`runs/rebuild.rst`), and from their
  times one command would take about 4 h 50 min (231 min to the hand-off
  views, then the tile's sign-off of 54 min);
- the partition's mutant check gave two verdicts on one draw (26 of 30 with
  3 proved equivalent, 25 of 30 with 2, then a pass): mutant 1
  (`rtl/tsu_tap.sv:64`, block type 0x99 not matched) needs a bench frame that
  ends in a 0x99 block inside the header window. Two survivors sit in the
  new handshake logic (the acknowledge synchronizer without reset at the
  partition, the load enable's `!rd_blocked` term at the tile); both are
  unobservable by reasoning, which no proof has checked;
- the review table's row P3: the configuration stops share about 90 ps of
  clock path with the port regions, which costs about half of the skew
  target in derate; a gate per tap would share the trunk;
- the trim stage's settings (`TILE_TRIM`) sit in `flow/tsu_tile/eco.mk`,
  whose stamp group starts at global routing: a change to them reruns
  global and detailed routing;
- the README picture shows the trunk faintly;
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
measured figure, with the run behind it. Figures come from the rebuild of
`runs/rebuild.rst` (RTL of ea4225d, flow of a459f5e, thread counts as
pinned), unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| rx tags delivered at line rate | 100% | 100% | bench `+test=workload`, sign-off runs of the rebuild |
| tx records stored | 100% | 100% | bench `+test=workload`, sign-off runs of the rebuild |
| rx tag latency | at most 13.665 ns | 10.765 ns | bench `+test=workload`, sign-off runs of the rebuild |
| core_clk insertion, skew | 595 ps, 100 ps | 541.7 ps, **105.3 ps (missed)** | trunk report of the rebuild |
| Gated share of core_clk flops | at least 85% | 85.5% | trunk report of the rebuild |
| Gate enable setup | met | port gates +402.7 ps or more, configuration gate +140.9 ps | trunk report of the rebuild |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 187.4 to 188.8 ps, 32.5 ps; tx 286.2 to 314.8 ps, 32.4 to 32.5 ps | trunk report of the rebuild |
| Partition outline, die area | about 1.2:1, 58%; at most 10,595 um2 | 112.752 x 93.960 um, 10,594 um2 | partition sign-off of the rebuild |
| Tile die area | at most 97,500 um2 | 494.64 x 197.10 um, 97,494 um2 | tile floorplan of the rebuild |
| Partition layers | M1 to M6 | M1 to M6 | partition sign-off run |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | tile floorplan |
| SLVT share | at most 32% | partition 5.3% (2,407 of 45,363 cells), tile 3.4% (1,232 of 36,445) | `make check-slvt` of the rebuild |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.32%; tile 1.02% VDD, 1.28% VSS (bump sources) | sign-off runs of the rebuild |
| Setup and hold, every mode and corner | 0 | partition +20.0 ps, +7.8 ps; tile setup +0.012 ps (func SS, `u_regs.cfg_reload_interval[13]`), hold +5.1 ps (func FF), +1.8 ps (shift SS); flat timing **-0.9 ps** (shift hold at TT, `gclk_cfg`) | sign-off runs and `make check-flat-timing` of the rebuild |
| DRC and LVS | clean | partition clean; tile **fails** routing, DRC and LVS (patches lost in the trim stage: 23,878 V1 enclosure, 2,641 corner spacing faults and 7 shapes missing from the GDS; fixed in 04187f7, not yet rerun) | sign-off runs of the rebuild |
| Clock pin slew, other slew | 60 ps (TT), 320 ps | 29.6 ps at TT; 266.7 ps at SS, 256.6 ps at TT, 261.5 ps at FF | tile sign-off of the rebuild |
| Power at the workload | reported | partition 12.21 mW; tile 79.34 mW (SS) | sign-off runs of the rebuild |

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
| `make tsu_tile-route` | the one detailed route, then the computed cell swaps of `flow/tsu_tile/trim.tcl` on the routed database |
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
