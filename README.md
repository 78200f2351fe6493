# Papeete-TSU

Papeete-TSU is the four-port PTP timestamp and event-classifier tile of a
25.6 Tb/s switch, hardened on ASAP7 with OpenROAD-flow-scripts at a
1.0625 GHz core clock. Each of four port partitions (`tsu_port`, hardened once
and placed four times) stamps every received and transmitted frame at the
first bit of the destination address, parses its first 96 bytes for PTP, and
passes a 128-bit result into the core clock. The top (`tsu_tile`) holds the
partitions, one 256 x 128 SRAM per port for transmit records, the master time
of day, the register block and the core clock trunk.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

TARGET_TABLE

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
