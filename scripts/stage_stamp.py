# ==============================================================================
# stage_stamp.py: rerun flow stages by input content, not dates
# ==============================================================================

import hashlib
import os
import re
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Inputs of each group of stages; a later group includes the earlier ones.
# Report, picture and view scripts feed no database, so they are left out.
PORT_RTL = [f"rtl/{module}.sv" for module in (
    "tsu_port", "tsu_tap", "tsu_tod_counter", "tsu_capture", "tsu_parser", "tsu_result",
    "tsu_cdc_fifo", "tsu_sync", "tsu_reset_sync", "tsu_clock_gate")]
PORT = "flow/tsu_port/"
TILE = "flow/tsu_tile/"
TILE_REPORTS = {"bumps.tcl", "picture.tcl", "picture.py", "report_timing.tcl", "port_views.tcl", "flow.mk"}
TILE_FINAL = ["final_report.tcl", "final_timing.tcl"]
TILE_ECO = ["eco.mk"]
TILE_TRIM = ["trim.tcl", "trim.mk", "trim_flat.tcl"]
TILE_EARLY = ["plan.tcl", "macros.tcl", "pins.tcl", "pdn.tcl", "tapcell.tcl", "clock_sites.tcl",
              "post_floorplan.tcl", "post_global_place.tcl"]

GROUPS = {
    "tsu_port": [
        ("synth", PORT_RTL + ["constraints/tsu_port.*.sdc", "constraints/clock_gates.tcl", "constraints/scan_ports.tcl", PORT + "config.mk"], 1),
        ("floorplan", [PORT + "pins.tcl", PORT + "pdn.tcl", PORT + "post_floorplan.tcl",
                       "flow/common/scan.tcl"], 2),
        ("place", [PORT + "post_global_place.tcl", PORT + "post_detail_place.tcl",
                   "flow/common/place_gate*.tcl"], 3),
        ("cts", [PORT + "pre_cts.tcl", PORT + "clock_roots.tcl", "flow/common/clock_cells.tcl",
                 PORT + "post_cts.tcl"], 4),
        ("grt", ["flow/common/eco.tcl", PORT + "flow.mk"], 5.1),
    ],
    "tsu_tile": [
        # Synthesis writes the partition's abstract into 1_synth.odb, which
        # every later stage reads, so the views belong to its inputs.
        ("synth", ["rtl/*.sv", "constraints/tsu_tile.*.sdc", "constraints/clock_gates.tcl", "constraints/scan_ports.tcl", TILE + "config.mk",
                   "build/tsu_tile/views/*.lef", "build/tsu_tile/views/*.lib"], 1),
        ("floorplan", [TILE + name for name in TILE_EARLY[:-1]] + ["flow/common/scan.tcl"], 2),
        ("place", [TILE + "post_global_place.tcl", "flow/common/place_gate*.tcl"], 3),
        ("cts", [TILE + "*", "flow/common/clock_cells.tcl"], 4),
        ("eco", ["flow/common/eco.tcl", "flow/common/open_gates.tcl"] + [TILE + name for name in TILE_ECO], 5.1),
        ("trim", [TILE + name for name in TILE_TRIM] + ["scripts/flat_timing.tcl"], 5.5),
        ("finish", [TILE + name for name in TILE_FINAL], 6),
    ],
}

# The tile's clock tree group takes every other flow file of the tile, up to
# routing; the repair runs on the global routes (eco.mk, from stage 5.1, so
# that global routing runs again with them), the cell swaps on the routed
# database (stage 5.5: 5_5_*) and the final stage's hooks form groups of
# their own.
EXCLUDED = {"tsu_tile": {TILE + name for name in TILE_EARLY + TILE_ECO + TILE_TRIM + TILE_FINAL} |
                        {TILE + name for name in TILE_REPORTS}}


def digest(patterns, previous, excluded=frozenset()):
    sha = hashlib.sha256(previous.encode())
    for pattern in patterns:
        for path in sorted(PROJECT.glob(pattern)):
            if path.is_file() and str(path.relative_to(PROJECT)) not in excluded:
                sha.update(str(path.relative_to(PROJECT)).encode())
                sha.update(path.read_bytes())
    return sha.hexdigest()


# Final stage targets in the order that the flow's makefile makes them: the
# report log comes after the fill database and before the final files, and
# the merged GDS after those. The log is a target too, so it is kept with the
# results, or the final report and the GDS merge would run again every time.
FINAL_ORDER = [("6_1_fill", 0), ("6_report", 1), ("6_1_merged", 3), ("6_final.gds", 4), ("6_", 2)]


def order_of(path):
    stage = stage_of(path)
    if int(stage) == 6:
        rank = next(rank for prefix, rank in FINAL_ORDER if path.name.startswith(prefix))
        return (6, rank, path.name)
    return (int(stage), 0, path.name)


def stage_of(path):
    """Stage number of a result: 5 for 5_route.odb, 5.4 for 5_4_eco.odb."""
    found = re.match(r"(\d+)_(?:(\d)_)?", path.name)
    if not found:
        return None
    return int(found.group(1)) + (int(found.group(2)) / 10 if found.group(2) else 0)


def main():
    level = sys.argv[1]
    adopt = "--adopt" in sys.argv[2:]
    build = PROJECT / "build" / level
    results = build / "results"
    stamps = build / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    outputs = [path for path in results.glob("*") if path.is_file() and stage_of(path)] if results.is_dir() else []
    report_log = build / "logs" / "6_report.log"
    if report_log.is_file():
        outputs.append(report_log)
    outputs.sort(key=order_of)

    previous = ""
    stale_from = None
    for name, patterns, first_stage in GROUPS[level]:
        previous = digest(patterns, previous, EXCLUDED.get(level, set()) if name == "cts" else set())
        stamp = stamps / f"{name}.sha256"
        changed = not stamp.is_file() or stamp.read_text().strip() != previous
        if stale_from is None and changed and not adopt:
            stale_from = first_stage
        stamp.write_text(previous + "\n")

    # Outputs of unchanged stages are made newer than every input, in stage order.
    now = time.time()
    kept = removed = 0
    for order, path in enumerate(outputs):
        if stale_from is not None and stage_of(path) >= stale_from:
            path.unlink()
            removed += 1
        else:
            os.utime(path, (now + order * 0.01, now + order * 0.01))
            kept += 1
    where = f"stale from stage {stale_from}" if stale_from is not None else "unchanged"
    print(f"stage_stamp {level}: inputs {where}; {kept} outputs kept, {removed} removed")


main()
