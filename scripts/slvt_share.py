# ==============================================================================
# slvt_share.py: SLVT share of cells per level
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.32
SLVT_SUFFIX = "_SL"

# Physical cells carry no logic, so they are left out of the count. Fill and
# decap cells would otherwise dilute the share on a finished layout.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def masters_from_verilog(path, top):
    masters = []
    module = None
    for line in path.read_text().splitlines():
        start = re.match(r"^\s*module\s+([\w$]+)", line)
        if start:
            module = start.group(1)
            continue
        if re.match(r"^\s*endmodule", line):
            module = None
            continue
        if top and module != top:
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) not in VERILOG_KEYWORDS:
            masters.append(found.group(1))
    return masters


def masters_from_odb(path):
    try:
        import odb
    except ImportError:
        raise SystemExit("slvt share: an .odb needs 'openroad -python'")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    return [inst.getMaster().getName() for inst in block.getInsts()]


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
def share(masters):
    logic = [name for name in masters if STANDARD_CELL.search(name) and not PHYSICAL.match(name)]
    slvt = [name for name in logic if name.endswith(SLVT_SUFFIX)]
    others = len(masters) - len(logic)
    return len(slvt), len(logic), others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=PATH",
                        help="level name and its netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for entry in arguments.levels:
        level, _, name = entry.partition("=")
        path = Path(name)
        if not name or not path.is_file():
            print(f"FAIL  {level:10s} cannot read '{name}'")
            failed += 1
            continue
        try:
            if path.suffix == ".odb":
                masters = masters_from_odb(path)
            else:
                masters = masters_from_verilog(path, level)
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL  {level:10s} cannot read '{name}': {error}")
            failed += 1
            continue

        slvt, logic, others = share(masters)
        if logic == 0:
            print(f"FAIL  {level:10s} no standard cells found in {name}")
            failed += 1
            continue
        fraction = slvt / logic
        verdict = fraction <= arguments.limit
        print(f"{'PASS' if verdict else 'FAIL'}  {level:10s} SLVT {slvt:6d} of {logic:6d} cells"
              f" = {100 * fraction:6.3f}% (limit {100 * arguments.limit:.0f}%),"
              f" {others} physical cells and macros not counted, from {name}")
        if verdict:
            passed += 1
        else:
            failed += 1

    print(f"slvt share: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
