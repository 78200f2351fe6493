#!/usr/bin/env python3
# ==============================================================================
# release_record.py: two releases' sign-off figures side by side
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("tsu_port", "tsu_tile")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PARTITIONS = 4


def fail(message):
    sys.exit(f"release record: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def report(build, level):
    data = json.loads(need(build / "signoff" / level / "report.json").read_text())
    if data.get("verdict") is None or "figures" not in data:
        fail(f"{build}/signoff/{level}/report.json has no verdict or figures")
    return data


def figure(data, name, level):
    if name not in data["figures"]:
        fail(f"{level}: figure {name} missing")
    value = data["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def item_text(data, check, name, level):
    for item in data["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"{level}: item {check}:{name} missing")


# Power breakdown files of power_breakdown.py: group rows per level
def power_groups(path):
    groups = {}
    level = None
    for line in need(path).read_text().splitlines():
        found = re.match(r"^(tsu_\w+): \d+ instances, table", line)
        if found:
            level = found.group(1)
            groups[level] = {}
            continue
        found = re.match(r"^  (\S.*?)\s{2,}(\d+)\s+([\d.]+)\s+[\d.]+%$", line)
        if found and level:
            groups[level][found.group(1)] = (int(found.group(2)), float(found.group(3)))
    for level in LEVELS:
        if not groups.get(level):
            fail(f"{path}: no power groups for {level}")
    return groups


# Trunk report: region rows, PASS and FAIL lines, skew pair
def trunk(path):
    text = need(path).read_text()
    if not re.search(r"^trunk report: \d+ passed, \d+ failed$", text, re.M):
        fail(f"{path} has no verdict line")
    rows = {}
    for found in re.finditer(r"^(\S.{0,22}?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", text, re.M):
        rows[found.group(1).strip()] = [float(found.group(n)) for n in range(2, 8)]
    verdicts = re.findall(r"^(PASS|FAIL)  (.*)$", text, re.M)
    pair = re.search(r"^skew pair: (.*)$", text, re.M)
    return rows, verdicts, pair.group(1) if pair else "not reported"


def line(label, old, new, unit=""):
    return f"  {label:<44} {old:>16} {new:>16} {unit}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", type=Path, required=True, help="build folder of the earlier release")
    parser.add_argument("--new", type=Path, required=True, help="build folder of the later release")
    parser.add_argument("--old-name", default="1.0")
    parser.add_argument("--new-name", default="1.1")
    parser.add_argument("--old-power", type=Path, required=True, help="power_breakdown.py output of the earlier release")
    parser.add_argument("--new-power", type=Path, required=True, help="power_breakdown.py output of the later release")
    arguments = parser.parse_args()

    builds = {arguments.old_name: arguments.old, arguments.new_name: arguments.new}
    reports = {name: {level: report(build, level) for level in LEVELS} for name, build in builds.items()}
    powers = {arguments.old_name: power_groups(arguments.old_power),
              arguments.new_name: power_groups(arguments.new_power)}
    trunks = {name: trunk(build / "checks" / "trunk_report.log") for name, build in builds.items()}
    old, new = arguments.old_name, arguments.new_name

    print(line("", old, new))
    print("verdicts")
    for level in LEVELS:
        print(line(level, reports[old][level]["verdict"], reports[new][level]["verdict"]))

    print("power at the workload (SS)")
    for level in LEVELS:
        print(line(f"{level} total", f"{figure(reports[old][level], 'power_mw', level):.3f}",
                   f"{figure(reports[new][level], 'power_mw', level):.3f}", "mW"))
        groups = sorted(set(powers[old][level]) | set(powers[new][level]),
                        key=lambda group: list(powers[new][level]).index(group)
                        if group in powers[new][level] else 99)
        for group in groups:
            cells = {name: powers[name][level].get(group) for name in (old, new)}
            print(line(f"  {group}", *[f"{cells[name][1]:.3f} ({cells[name][0]})" if cells[name] else "--"
                                      for name in (old, new)], "mW (cells)"))

    print("placed cells, without filler and taps")
    totals = {}
    for name in (old, new):
        port = figure(reports[name]["tsu_port"], "placed_cells", "tsu_port")
        top = figure(reports[name]["tsu_tile"], "placed_cells", "tsu_tile")
        totals[name] = (port, top, PARTITIONS * port + top)
    print(line("tsu_port", totals[old][0], totals[new][0]))
    print(line("tsu_tile own cells", totals[old][1], totals[new][1]))
    print(line(f"tile, {PARTITIONS} partitions and the top", totals[old][2], totals[new][2]))

    print("die areas")
    for level in LEVELS:
        print(line(level, f"{figure(reports[old][level], 'die_area_um2', level):.1f}",
                   f"{figure(reports[new][level], 'die_area_um2', level):.1f}", "um2"))

    print("worst slack by level, mode and corner (sign-off, extracted)")
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for kind in ("setup", "hold"):
                    key = f"{kind}_slack_{mode}_{corner}_ns"
                    values = [f"{figure(reports[name][level], key, level) * 1000:+.1f}" for name in (old, new)]
                    print(line(f"{level} {kind} {mode} {corner}", *values, "ps"))

    print("worst path by level, mode and corner (setup and hold at SS and FF)")
    for level in LEVELS:
        for mode in MODES:
            for corner in ("SS", "FF"):
                for kind in ("setup", "hold"):
                    print(f"  {level} {kind} {mode} {corner}")
                    for name in (old, new):
                        print(f"    {name}: {item_text(reports[name][level], 'slack', f'{kind}/{mode}/{corner}', level)}")

    print("core_clk over the top and all partitions (trunk report, SS)")
    for row in ("all core_clk sinks", "region west", "region port0", "region port3", "SRAMs"):
        values = []
        for name in (old, new):
            found = trunks[name][0].get(row)
            values.append(f"{found[1]:.1f}-{found[3]:.1f}/{found[5]:.1f}" if found else "--")
        print(line(f"{row} (min early-max late/skew)", *values, "ps"))
    for name in (old, new):
        print(f"  {name} skew pair: {trunks[name][2]}")

    print("trunk report verdicts")
    for name in (old, new):
        for verdict, text in trunks[name][1]:
            print(f"  {name}: {verdict}  {text}")

    print("clock slew, IR drop and SLVT share inputs")
    for level in LEVELS:
        print(line(f"{level} clock slew (TT)", figure(reports[old][level], "clock_slew_ps", level),
                   figure(reports[new][level], "clock_slew_ps", level), "ps"))
        print(line(f"{level} IR drop", f"{figure(reports[old][level], 'ir_drop_pct', level):.3f}",
                   f"{figure(reports[new][level], 'ir_drop_pct', level):.3f}", "%"))
        for corner in CORNERS:
            key = f"slew/func/{corner}"
            print(f"  {level} {key}")
            for name in (old, new):
                print(f"    {name}: {item_text(reports[name][level], 'electrical', key, level)}")


main()
