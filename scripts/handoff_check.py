# ============================================================================
# handoff_check.py
# Pins of the LEF, Liberty and GDS views of one level compared
# ============================================================================

import re
import sys
from pathlib import Path

import klayout.db as kdb

level, folder = sys.argv[1], Path(sys.argv[2])
SUPPLIES = {"VDD", "VSS"}
problems = []


def lef_pins(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        problems.append(f"{path.name}: no MACRO {level}")
        return set()
    return set(re.findall(r"^\s*PIN (\S+)\s*$", macro.group(1), re.M)) - SUPPLIES


def liberty_pins(path):
    text = path.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if cells != [level]:
        problems.append(f"{path.name}: cells {cells}, expected [{level}]")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)) - SUPPLIES


def gds_pins(path):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append(f"{path.name}: top cells {tops}, expected [{level}]")
        return set()
    top = layout.top_cell()
    if top.is_empty():
        problems.append(f"{path.name}: top cell {level} is empty")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(kdb.Shapes.STexts):
            labels.add(shape.text.string)
    return labels - SUPPLIES


def compare(name, pins, reference):
    if pins != reference:
        problems.append(f"{name}: {len(pins)} pins against {len(reference)} in {level}.lef; "
                        f"only here {sorted(pins - reference)[:5]}, only in the LEF {sorted(reference - pins)[:5]}")
    else:
        print(f"{name}: {len(pins)} pins, as in {level}.lef")


reference = lef_pins(folder / f"{level}.lef")
if not reference:
    problems.append(f"{level}.lef: no signal pins")
for corner in ("slow", "typical", "fast"):
    path = folder / f"{level}_{corner}.lib"
    compare(path.name, liberty_pins(path), reference)
compare(f"{level}.gds", gds_pins(folder / f"{level}.gds"), reference)

for problem in problems:
    print(f"HANDOFF PROBLEM: {problem}")
print(f"HANDOFF VIEWS {level}: {len(problems)} problems")
sys.exit(1 if problems else 0)
