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
GROUPS = {
    "tsu_port": [
        ("synth", ["rtl/*.sv", "constraints/tsu_port.*.sdc", "flow/tsu_port/config.mk"], 1),
        ("physical", ["flow/tsu_port/*", "flow/common/*"], 2),
    ],
    "tsu_tile": [
        ("synth", ["rtl/*.sv", "constraints/tsu_tile.*.sdc", "flow/tsu_tile/config.mk"], 1),
        ("physical", ["flow/tsu_tile/*", "flow/common/*", "build/tsu_tile/views/*.lef", "build/tsu_tile/views/*.lib"], 2),
    ],
}


def digest(patterns, previous):
    sha = hashlib.sha256(previous.encode())
    for pattern in patterns:
        for path in sorted(PROJECT.glob(pattern)):
            if path.is_file():
                sha.update(str(path.relative_to(PROJECT)).encode())
                sha.update(path.read_bytes())
    return sha.hexdigest()


def stage_of(path):
    found = re.match(r"(\d+)_", path.name)
    return int(found.group(1)) if found else None


def main():
    level = sys.argv[1]
    adopt = "--adopt" in sys.argv[2:]
    build = PROJECT / "build" / level
    results = build / "results"
    stamps = build / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    outputs = sorted((path for path in results.glob("*") if path.is_file() and stage_of(path)),
                     key=lambda path: (stage_of(path), path.name)) if results.is_dir() else []

    previous = ""
    stale_from = None
    for name, patterns, first_stage in GROUPS[level]:
        previous = digest(patterns, previous)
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
