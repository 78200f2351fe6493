# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

![Routed tile of 2026-12-24 with the interface fixes: the four port partitions (blue) under the north edge, the SRAMs (green) and the top's placed cells (grey) in the south strip, and the core clock trunk (orange) up the west edge and along the top of the strip, with the five regional gates (red) and their taps (black)](runs/interface_fixes_tile.png)

## Status

**Main is not signed off.** The sources on `main` hold release 1.1's clock
gates on the register banks (specification, section 6.1) and the fixes of
four interface defects found after release 1.0 (design review, rows D1 to
D4). One layout of both levels on 2026-12-24, the partition from the sources
of commit 2a26c22 and the tile from those of commit 1da89f4
(`runs/interface_defects.rst`), gave the sign-off verdicts below. Later
commits change documents, bench comments, sign-off entries and comments in
the constraints only.

- `signoff run signoff/tsu_port.toml -j 3 --record`: **SIGNOFF FAIL**,
  26 passed and `clocks` failed: clock pin slew 63.1 ps at TT against 60 ps
  on 4 of 7,397 clock pins (one leaf of the transmit parser). Setup
  +28.5 ps (func SS), hold +2.8 ps (FF), power at the workload 3.547 mW
  (1.0: 12.210 mW), IR drop 0.25% (VDD), mutants 26 of 30 and 19 of 20,
  coverage 99.51% of lines and 99.35% of branches; DRC, LVS, crossings,
  equivalence and gate-level runs passed.
- `signoff run signoff/tsu_tile.toml -j 10 --record`: **SIGNOFF FAIL**,
  27 passed; failed `slack`, shift hold 34.1 ps short at SS on one endpoint
  (`scan_in[69]` to `u_tod_master.source_q`), and `levels`, because the
  partition's run failed. Setup +4.2 ps (func SS), power at the workload
  43.819 mW (estimate; 1.0: 79.211 mW), die 86,549 um2; clocks, crossings,
  electrical, macros, equivalence, LVS, DRC, routing, IR drop, bench,
  gate-level runs, mutants and coverage passed.
- Own checks (`make check-*`): floorplan 29 of 29 and 24 of 24, SLVT
  share, clocked registers 4 of 4, scan shift 99 of 99 and the four-state
  reset simulation 86 of 86 pass. The trunk report passes 83 of 85:
  core clock insertion 532.6 ps, gated share 85.2% (5,013 of 5,881), port
  clock skews 75.2 ps (`rx_clk`) and 79.4 to 79.5 ps (`tx_clk`) and every
  gate enable pass, and the core clock skew over both levels reads 103.7 ps
  against 100 ps. Flat timing passes 748 of 756: func setup at SS reads
  -6.6 ps across the hierarchy at `u_port1/u_rx_fifo.rd_data[83]`, and the
  shift hold of `scan_in[69]` fails as at the tile. The hand-off read-back
  passes the functional views of both levels and stops in shift, whose SDC
  sources `clock_gates.tcl`, which the hand-off does not carry.
- Each miss stands in `signoff/pending` with its figure.

All figures in this section come from that layout; the rest of the README
gives release 1.0's unless it says otherwise.

**Release 1.0 is signed off.** One `make signoff` of commit 09b10ca, in a
fresh clone with `build/` linked to an empty folder, gave **SIGNOFF PASS**
with `--release` at both levels, and every own check passed
(`runs/release.rst`). Its RTL has the four interface defects of review rows
D1 to D4.

### Release 1.1, work so far

Release 1.1 is under way and not signed off. The items below record its
work before the interface fixes, on the builds they name (the partition's of
commit 6a35e40, the tile's of commit d957c0f); the layout above supersedes
their figures.

- Power of 1.0 at the workload by cell group (`runs/power_baseline.txt`):
  the clock network and the register clock pins are 91.7% of the
  partition's 12.21 mW, the hold multiplexers 0.2%.
- Hold cells of 1.0 by the paths they repair (`runs/hold_cells_1.0.txt`)
  and the hold that sign-off's extraction lost against the flow's estimates
  (`runs/hold_margin_1.0.txt`).
- RTL: bank gates in the partition (now 52) and 105 at the top, every one
  the RTL's clock gate wrapper on `scan_en`. The testbench passes at the
  tile with the partition's and the top's gates (sign-off `--only
  design,bench`), coverage stays above 99% of lines at both levels, the
  four-state reset simulation passes 86 of 86, and mutants pass their bars
  (details and the new survivors under Open).
- Partition clock roots (`runs/gated_roots.rst`): two root buffers per port
  clock, the bank gates sized to `ICGx5` and the branch buffers to `BUFx4f`,
  each driving one level of `BUFx12` leaves of at most 32 flops. The latest
  `tx_clk` flop moved from 248.7 to 210.8 ps after the partition's pin
  (SS, extracted), and the clock buffers of all clocks from 904 to 332. The
  tile's `tx_clk` feed is now a balanced pair of buffers.
- `rx_tag_ready`: the partition's minimum input delay is 70 ps before its
  mean clock arrival, so that the partition, not the tile, adds the hold
  that the tile could not add without a setup miss (review row G11).
- Partition signed off but for its record row: `signoff run
  signoff/tsu_port.toml -j 3 --record` of the build of commit 6a35e40
  passed 27 checks, with setup +14.6 ps (func SS) and hold +5.0 ps (FF),
  power at the workload 3.647 mW against 12.210 mW in 1.0 (SS), 32,542
  placed cells against 45,363, 1,745 hold buffers against 3,681, clock pin
  slew 50.5 ps at TT, IR drop 0.35%; DRC, LVS, equivalence, mutants and
  coverage passed. `record` failed only because its pending row was still
  listed; the figures are now in `runs/signoff.csv` and the row is gone.
- Partition sign-off: `signoff run signoff/tsu_port.toml -j 3` of the same
  partition build, after its record row was removed: **SIGNOFF PASS**, 28
  passed (not applicable: frozen, macros, antenna, rebuilt, levels,
  faults). Since then the partition's leaf procedures moved to
  `flow/common/clock_cells.tcl`; the partition's tree stage run again on
  its placed database gave a byte-identical database.
- Tile tree (`runs/gated_roots.rst`, build of commit d957c0f): each bank
  gate stands at the centre of its bank, is an `ICGx5` in LVT and drives
  leaf buffers of at most 32 flops and 15 um; the five regional gates are
  `ICGx5` in LVT. The tree stage's target fell from 543.1 to 520.3 ps
  (placement estimate). The taps are no longer balanced on the global
  routes, where three runs ran away (targets of 753, 610 and 610 ps).
- Routed tile (same build, `signoff run signoff/tsu_tile.toml --only`
  placement, power, ir, slack, clocks, electrical, parasitics, corners,
  size): power at the workload **44.012 mW** against 79.341 mW in 1.0
  (SS), 159,677 placed cells in the tile against 217,897 (29,509 at the top
  and 4 x 32,542), slack passed in every mode and corner, IR drop 0.91%
  (`ir` run again with the bump list of a2befb6).
  Sign-off's `clocks` check passed (61 items; skew 49.5 ps at the tile with
  the partitions as views). The trunk report (`make check-trunk`,
  `runs/tile_leaves_trunk.txt`): 73 passed, 10 failed; core clock insertion
  554.0 ps and the gated share 85.5% pass, the core clock skew over both
  levels reads 105.6 ps and the partitions' port clock skews 80.8 ps
  (`rx_clk`) and 84.1 ps (`tx_clk`) against 80 ps; see Open.
- CI (`.ci/run`, fresh clone of a2befb6, empty HOME): 9 passed, 0 failed,
  in 28.9 minutes (1,732 s), beside the tile's sign-off checks and an ECO
  trial at 8 threads; of 43cad8f, 20.7 minutes beside global routing.

### Release 1.0

- Release commit: **09b10ca**. To rebuild release 1.0, clone the
  repository, `git checkout 09b10ca`, link `build/` to an empty folder and
  run `make signoff`; that commit holds every input of the run.
- Sign-off run: `make signoff` as one command on 2026-12-22, 19:49 to
  22:10 UTC, **140.2 minutes** (2 h 20.2 min) from an empty build, exit
  status 0, at the thread counts pinned in the committed makefiles (12 for
  every flow stage of both levels, 4 for the partition's views; `signoff
  run` at `-j 3` for the partition beside the tile's flow and `-j 10` for
  the tile; own checks at `-j 4`). The same command of commit 69fc346, the
  release candidate, took 305.7 minutes on a machine about half as fast,
  with the same database hashes (`runs/release_candidate.rst`); commit
  09b10ca adds the SRAM rows of the trunk report and `--release` to
  `make signoff`.
- `signoff run signoff/tsu_port.toml -j 3 --release`: SIGNOFF PASS, 28
  passed (not applicable: frozen, macros, antenna, rebuilt, levels,
  faults).
- `signoff run signoff/tsu_tile.toml -j 10 --release`: SIGNOFF PASS, 30
  passed (not applicable: frozen, antenna, rebuilt, faults).
- Own checks: trunk report 29 of 29, flat timing 126 of 126 (both modes at
  SS, TT and FF), scan shift 99 of 99 (every chain of both levels),
  four-state reset simulation 86 of 86, floorplan 29 of 29 and 24 of 24,
  SLVT share, hand-off read-back with no problem.
- Hand-off views (`make handoff`, under `build/handoff/LEVEL/` with a
  manifest; not committed), sizes from the release run (the same in the
  release candidate run):

| View | `tsu_port` | `tsu_tile` |
|---|---|---|
| GDS | 57.7 MB | 133.1 MB, partitions merged |
| LEF abstract | 187.1 kB | 501.8 kB |
| Liberty SS, TT, FF (one session each) | 765.7, 765.8, 765.9 kB | 2.1, 2.0, 2.0 MB |
| Verilog, with physical cells | 5.1 MB, 9.5 MB | 4.5 MB, 15.3 MB |
| SPEF | 69.4 MB | 64.4 MB |
| SDC, `func` and `shift` | 7.9 kB, 6.4 kB | 9.3 kB, 8.9 kB |

The tile's Liberty, power and every figure that rests on the SRAM's
typical-only model are estimates (integration notes, section 1).

### Closed

- specification, interface specification, design review table and
  integration notes (`doc/`);
- review row S6: a core reset while a port clock is stopped discards the
  entries written before it (`runs/bench_stopped_clock.rst`); the
  gate-level runs of sign-off pass these bench cases at both levels;
- the tile testbench and reference model: all runs pass at both levels;
  coverage at the tile 99.57% of lines and 99.52% of branches;
- the closure flow rebuilds itself: thread counts pinned per stage, one
  detailed route of the tile, stage stamps by content, and a trim stage
  that reads the arrivals of the level as built and names no instance;
- both levels' sign-off with `--release`, every own check and the
  hand-off views from one `make signoff` of an empty build, in 140.2
  minutes;
- the trunk report gives the core clock latency of the west region, each
  port region, each partition and the SRAMs (all four and each), with
  minimum, mean and maximum;
- the interface defects D1 to D4, with bench cases that pass at both
  levels;
- CI runs coverage and mutants at both levels: `.ci/run` of a fresh
  clone of 28fa39b with an empty HOME, 9 passed, 0 failed in 22.5 minutes
  (1,348 s) beside a partition flow run, the partition's function step
  (lock, design, bench, coverage, mutants) 302 s;
- CI (`.ci/run`, fresh clone, empty HOME): commit 09b10ca, 9 passed,
  0 failed in 11.2 minutes (672 s) beside the release run's partition
  route; commit 69fc346 passed in 19.3 minutes (1,155 s) in the CI run
  after it landed.

### Open

Release 1.1 and the interface fixes (layout of 2026-12-24, Status above):

- No `make signoff` of `main` as one command from an empty build has run;
  the layout above ran stage by stage with stamps by content. Release 1.1
  is not signed off.
- Partition clock pin slew 63.1 ps at TT on 4 pins against 60 ps, tile
  shift hold on `scan_in[69]`, core clock skew 103.7 ps, flat setup
  -6.6 ps and the hand-off's shift SDC (`signoff/pending`). The skew was
  105.6 ps on the tile build of d957c0f: with OCV every region's early end
  lies 64 to 66 ps below its late start, the tree stage balances on
  placement estimates, balancing on the global routes ran away, and a trial
  on the extracted routed database with a full reroute made it worse
  (`runs/gated_roots.rst`).
- The partition's last functional run on the global routes
  (`5_1_4_eco_func`) repairs the setup that the shift-mode hold runs take
  from the paths out of `rx_tag_ready`; the repair of the routed database
  (`make tsu_port-eco`) stops in its detailed route on a pin without access
  (DRT-1231) and is not part of the flow (`runs/interface_defects.rst`).
- Partition mutant 19 (`seconds_diff[36]` stuck at 0 in the counter's
  second-ahead compare) survives now that a stopped port takes a missed
  step at its restart. By reasoning, not proof, no input reaches it
  (`runs/interface_defects.rst`, with the bench weaknesses of the new
  cases).
- Hold cells by class after the change (`runs/hold_cells_1.1_dev.txt`,
  development builds): the partition's hold buffers fell from 3,681 to
  1,745 with chains stitched by clock net, an 11 ps margin and the tap
  flops on the ungated branches, which the tree now clocks about 30 ps
  before the partition's mean arrival; 1,325 of them still repair tap
  inputs in shift at FF. The tile has 2,738 hold buffers (3,736 in 1.0),
  1,333 of them on SRAM inputs, and 4,235 tap delay cells (4,503). The
  partition's tap inputs and the tile's tap delay cells still repair the
  same tap paths at both levels; the split of that budget between the
  levels is open.
- New mutant survivors, which the locked testbench cannot be changed to
  catch: at the partition, the clock inverted at the clock pin of FIFO
  entry 0's gate (the entry is written half a cycle early with the same
  data, which no port shows in a simulation without delays); at the tile,
  bit 1 of the parser's IP protocol field stuck at 0 (the bench sends no
  frame with IP protocol 19, which would then read as UDP; found by
  reasoning, not simulated). Both bars still pass.

Release 1.0:

- The core_clk skew passes with 2.4 ps to spare (97.6 ps against 100 ps).
  Its late end is the partition's ungated registers at port 0, its early
  end the configuration stop at port 0, whose slowing the shift hold check
  limits (review row P3: the configuration stops share only the trunk's
  root and corner with the port regions). A reroute of the tile may move
  it; the trunk report (`make check-trunk`, part of `make signoff`)
  measures it on every build and fails above the limit.
- Mutant survivors that the bench cannot reach from the tile's ports, each
  settled by reasoning and not by proof: at the partition, the transmit
  FIFO's acknowledge synchronizer without reset, the core gate enable's
  reset term inverted (the tile holds the gate open during reset) and, in
  control logic, the transmit parser's `open_q` term of the word counter;
  at the tile, the receive FIFO's `!rd_blocked` term of the load enable.
  In the release run the sign-off command proved a fourth, the receive
  time-of-day toggle synchronizer's last stage inverted, equivalent; in
  earlier runs it survived, and it stays listed here.
- The partition is 45,363 cells against the plan's 24,000, and the tile
  217,897 placed cells against the requirements' estimate of about 109,000
  (specification, section 2.1, with the causes).

The RTL was frozen at commit 4dcb51f. Commit ea4225d replaces it as the
frozen RTL, for review row S6: a core reset while a port clock was stopped
let entries written before the reset out as stale tags and records
(`runs/bench_stopped_clock.rst`). Later RTL changes need a reason from a
report, a review row or a failing test.

## Targets and results

The table gives each target of the requirements against the figure of the
release run, `make signoff` of commit 09b10ca (`runs/release.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| rx tags delivered at line rate | 100% | 100% | bench `+test=workload`, gate-level runs of sign-off |
| tx records stored | 100% | 100% | bench `+test=workload`, gate-level runs of sign-off |
| rx tag latency | at most 13.665 ns | 10.765 ns | bench `+test=workload`, gate-level runs of sign-off |
| core_clk insertion, skew | 595 ps, 100 ps | 543.3 ps, 97.6 ps | trunk report |
| Gated share of core_clk flops | at least 85% | 85.5% (4,968 of 5,809) | trunk report |
| Gate enable setup | met | port gates +402.6 ps or more, configuration gate +132.0 ps | trunk report |
| rx_clk, tx_clk insertion, skew | 350 ps, 80 ps | rx 187.4 to 188.8 ps, 32.5 ps; tx 286.2 to 314.8 ps, 32.4 to 32.5 ps | trunk report |
| Partition outline, die area | about 1.2:1, 58%; at most 10,595 um2 | 112.752 x 93.960 um, 10,594 um2 | partition sign-off |
| Tile die area | at most 97,500 um2 | 494.64 x 197.10 um, 97,494 um2 | tile sign-off |
| Partition layers | M1 to M6 | M1 to M6 | partition sign-off |
| Top layers, channels | M1 to M7, at most 12 um | M1 to M7, 11.664 um | tile floorplan check |
| SLVT share | at most 32% | partition 5.3% (2,407 of 45,363 cells), tile 3.4% (1,227 of 36,445) | `make check-slvt` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.32%; tile 1.02% VDD, 1.28% VSS (bump sources) | tile sign-off; partition sign-off of the rebuild (`runs/rebuild.rst`), whose detailed route has the release run's database hash |
| Setup and hold, every mode and corner | 0 | partition +20.0 ps, +7.8 ps; tile setup +13.8 ps (func SS), hold +7.1 ps (func FF), +5.1 ps (shift FF, `scan_in[68]`); flat timing setup +6.8 ps (func SS), hold +7.8 ps (func FF) | sign-off at each level, `make check-flat-timing` |
| DRC and LVS | clean | clean at both levels | sign-off at each level |
| Clock pin slew, other slew | 60 ps (TT), 320 ps | 29.6 ps at TT; 266.7 ps at SS, 256.6 ps at TT, 261.5 ps at FF | tile sign-off |
| Power at the workload | reported | partition 12.21 mW; tile 79.21 mW (SS, an estimate: the SRAM has a typical view only) | sign-off at each level |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog and Python 3. Nothing else is installed beyond Debian packages
that `.ci/run` installs when missing.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design, bench, coverage and mutants at both levels, the partition flow through global placement, `signoff --early` at both levels, the floorplan check) |
| `make tsu_port-finish`, `make tsu_tile-finish` | one level to its final database and GDS (earlier stages: `-place`, `-cts`, `-grt`, `-route`) |
| `make tsu_tile-views PORT_STAGE=6_final` | the partition's LEF and Liberty for the tile, one corner a session |
| `make tsu_tile-grt` | global route, then the repair runs on the global routes (`flow/tsu_tile/eco.mk`): clock leaf split and load splits, `func` repair, `shift` hold at FF and at SS |
| `make tsu_tile-route` | the one detailed route, then the trim stage's cell swaps on the routed database (`flow/tsu_tile/trim.mk`) |
| `make tsu_tile-picture` | the tile's layout picture from its final database, 900 and 2400 pixels wide |
| `make handoff`, `make check-handoff` | the hand-off views of both levels under `build/handoff` with a manifest, and their read-back |
| `make check-trunk check-flat-timing check-slvt check-scan-shift check-clocked check-handoff` | the project's own checks on the final databases of both levels (`check-clocked`: a clock arrival at every register of each level in each mode) |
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
