#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: sign-off power split by cell group
# ==============================================================================

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.001

# The clock pin tables are nearly flat in slew, so one slew stands for every
# register. At 20 ps the estimate matches the table power of registers without
# data toggles within 0.1% at both levels.
CLOCK_SLEW_PS = 20.0

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"^(hold\d+|tap_delay_\d+)$")
ENABLED_NAME = re.compile(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_")
MUX_CELL = re.compile(r"^(AO|OA|AOI|OAI|AND|OR|NAND|NOR)\d")
HOLD_GATE = re.compile(r"^(INV|NAND2|NOR2|AND2|OR2)x")
FIFO_STORAGE = re.compile(r"^u_(rx|tx)_fifo\.storage\[")
REGISTER_BLOCK = re.compile(r"^u_regs\.")


def fail(message):
    sys.exit(f"power breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+')


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(need(path), "rt") as stream:
        tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S))

    stack = []
    cell = pin = power = table = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            elif kind == "internal_power":
                power = None
            elif kind in ("rise_power", "fall_power"):
                table = None
            position += 1
            continue

        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            if cell is not None and pin is None and token == "area":
                cell["area"] = float(value)
            elif cell is not None and token == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif power is not None and token in ("when", "related_pg_pin"):
                power[token] = value
            elif pin is not None and token in ("direction", "clock"):
                pin[token] = value
            # INVBUF libraries leave out some semicolons
            position += 4 if position + 3 < len(tokens) and tokens[position + 3] == ";" else 3
            continue

        if following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append(token)
                if token == "cell":
                    cell = cells.setdefault(arguments[0], {"pins": {}, "kind": "logic", "area": 0.0})
                elif token == "pin" and cell is not None:
                    pin = cell["pins"].setdefault(arguments[0], {"power": []})
                elif token in ("ff", "latch") and cell is not None:
                    cell["kind"] = "register"
                elif token == "internal_power" and pin is not None:
                    power = {}
                    pin["power"].append(power)
                elif token in ("rise_power", "fall_power") and power is not None:
                    table = power.setdefault(token, {"index": None, "values": None})
                position = close + 2
            else:
                if table is not None and token in ("index_1", "values"):
                    numbers = [float(x) for item in arguments for x in item.split(",")]
                    table["index" if token == "index_1" else "values"] = numbers
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        position += 1


def table_energy(table, slew):
    index, values = table["index"], table["values"]
    if not index or len(values) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if slew <= index[i + 1] or i == len(index) - 2:
            fraction = (slew - index[i]) / (index[i + 1] - index[i])
            return values[i] + fraction * (values[i + 1] - values[i])


def duty_of(expression, duty):
    # Probability of a Liberty 'when' expression, inputs taken as independent.
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()&|]", expression)
    position = 0

    def parse_or():
        nonlocal position
        value = parse_and()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            other = parse_and()
            value = value + other - value * other
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(tokens) and tokens[position] in "*&":
            position += 1
            value *= parse_not()
        return value

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - parse_not()
        if token == "(":
            value = parse_or()
            position += 1
            return value
        return duty(token)

    return parse_or()


def clock_pin_energy_fj(cell, pin_name, duty, slew=CLOCK_SLEW_PS):
    # Energy per clock cycle as OpenSTA sums it: every internal_power group of
    # the pin (VDD and VSS rows), weighted by the duty of its condition.
    energy = 0.0
    for group in cell["pins"][pin_name]["power"]:
        weight = duty_of(group["when"], duty) if "when" in group else 1.0
        energy += weight * sum(table_energy(group[edge], slew) for edge in ("rise_power", "fall_power"))
    return energy


# ------------------------------------------------------------------------------
# Netlist and sign-off outputs
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    text = need(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for found in INSTANCE.finditer(body):
        master, name, connections = found.groups()
        if master in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def read_table(path):
    rows = []
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError as error:
                fail(f"{path} line {number}: cannot parse '{line.rstrip()}' ({error})")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path} line {number}: components do not add up to the total")
            rows.append((fields[0], fields[1], internal, total))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in need(path).read_text().splitlines():
        found = pattern.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def liberty_paths(power_script):
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", need(power_script).read_text())
    if not found:
        fail(f"no Liberty list in {power_script}")
    return [Path(item) for item in re.findall(r'"([^"]+)"', found.group(1))]


def clock_ports(sdc):
    ports = re.findall(r"create_clock .*\[get_ports \{?([\w\[\]]+)\}?\]", need(sdc).read_text())
    if not ports:
        fail(f"no clocks in {sdc}")
    return sorted(set(ports))


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
def classify(level, instances, cells, activity, ports):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            direction = cell["pins"].get(pin, {}).get("direction") if cell else None
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_register(name):
        return cells.get(instances[name][0], {}).get("kind") == "register"

    def is_repeater(name):
        master, pins = instances[name]
        return re.match(r"^(BUF|INV|CKINV|HB)", master) and set(pins) <= {"A", "Y"}

    def is_buffer(name):
        return is_repeater(name) and instances[name][0].startswith(("BUF", "HB"))

    # Clock network from every clock port
    clock_cells = set()
    clock_pins = {}
    stray = Counter()
    pending = list(ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master, pins = instances[name]
            cell = cells.get(master)
            if cell is None:
                fail(f"{level}: no Liberty cell {master}")
            if HOLD_NAME.match(name):
                stray["hold or tap delay cell"] += 1
                continue
            if is_repeater(name):
                follow = pins.get("Y")
            elif cell["kind"] == "gate" and cell["pins"].get(pin, {}).get("clock") == "true":
                follow = pins.get("GCLK")
            elif cell["kind"] == "register" and cell["pins"].get(pin, {}).get("clock") == "true":
                clock_pins[name] = pin
                continue
            elif cell["kind"] == "macro":
                continue
            else:
                stray[f"{master} pin {pin}"] += 1
                continue
            clock_cells.add(name)
            if follow is not None and follow not in seen:
                seen.add(follow)
                pending.append(follow)

    # Hold multiplexers: the cell driving D or SI, through buffers, takes the
    # register's own output on an input, directly or through one inverter or
    # two-input gate. The gate counts with the mux when it serves it alone.
    mux_of = {}
    for name, (master, pins) in instances.items():
        if not is_register(name):
            continue
        outputs = {pins[pin] for pin in ("Q", "QN") if pin in pins}
        for data in ("D", "SI"):
            source = drivers.get(pins.get(data))
            while source and is_buffer(source[0]):
                source = drivers.get(instances[source[0]][1]["A"])
            if not source or not MUX_CELL.match(instances[source[0]][0]):
                continue
            mux, mux_output = source
            inputs = [net for pin, net in sorted(instances[mux][1].items()) if pin != mux_output]
            members = None
            if outputs.intersection(inputs):
                members = [mux]
            else:
                for net in inputs:
                    gate = drivers.get(net)
                    if not gate or not HOLD_GATE.match(instances[gate[0]][0]):
                        continue
                    gate_inputs = {n for p, n in instances[gate[0]][1].items() if p != gate[1]}
                    if gate_inputs & outputs:
                        members = [mux] + ([gate[0]] if len(loads[net]) == 1 else [])
                        break
            if members:
                mux_of[name] = members
                break

    hold_mux = {}
    for register, members in mux_of.items():
        for member in members:
            hold_mux[member] = register

    # Clock pin power per register
    clock_pin_w = {}
    for name, pin in clock_pins.items():
        master, pins = instances[name]
        density = activity.get(f"{name}.{pin}")
        if density is None:
            fail(f"{level}: no activity on {name}.{pin}")

        def duty(pin_name):
            return activity.get(f"{name}.{pin_name}", (0.0, 0.0))[1]

        energy = clock_pin_energy_fj(cells[master], pin, duty)
        clock_pin_w[name] = energy * 1e-15 * density[0] / 2
    return clock_cells, clock_pins, clock_pin_w, mux_of, hold_mux, stray


def group_of(name, master, cells, clock_cells, hold_mux):
    if PHYSICAL.match(master):
        return "fill, decap and tap cells"
    if master.startswith("fakeram"):
        return "SRAMs (Liberty)"
    if master not in cells or cells[master]["kind"] == "macro":
        return "partitions"
    if HOLD_NAME.match(name):
        return "hold buffers and tap delay cells"
    if name in clock_cells:
        return "clock network"
    if cells[master]["kind"] == "register":
        return "registers"
    if name in hold_mux:
        return "hold multiplexers"
    return "other logic"


ORDER = ["clock network", "register clock pins", "hold multiplexers", "registers, other power",
         "hold buffers and tap delay cells", "other logic", "fill, decap and tap cells", "SRAMs (Liberty)",
         "partitions"]


def breakdown(level, folder, cells_cache):
    rows = read_table(folder / "power" / "instances.tsv")
    report = json.loads(need(folder / "report.json").read_text())["figures"]
    instances = read_netlist(folder / "layout" / "final.v")
    activity = read_activity(folder / "activity" / "activity.tcl")
    ports = clock_ports(folder / "power" / "mode.sdc")

    cells = {}
    for path in liberty_paths(folder / "power" / "power.tcl"):
        if str(path) not in cells_cache:
            cells_cache[str(path)] = {}
            read_liberty(path, cells_cache[str(path)])
        cells.update(cells_cache[str(path)])
    for name, cell in cells.items():
        if cell["kind"] == "logic" and not name.endswith(tuple(f"_ASAP7_75t_{v}" for v in ("R", "L", "SL"))):
            cell["kind"] = "macro"

    clock_cells, clock_pins, clock_pin_w, mux_of, hold_mux, stray = \
        classify(level, instances, cells, activity, ports)

    power = defaultdict(float)
    count = Counter()
    listed = set()
    for name, master, internal, total in rows:
        # The netlist leaves out fill, decap and tap cells
        if PHYSICAL.match(master):
            pass
        elif name not in instances or instances[name][0] != master:
            fail(f"{level}: {name} ({master}) of the table is not in the netlist")
        listed.add(name)
        group = group_of(name, master, cells, clock_cells, hold_mux)
        if group == "registers":
            pin_w = clock_pin_w.get(name, 0.0)
            power["register clock pins"] += pin_w
            count["register clock pins"] += 1
            power["registers, other power"] += total - pin_w
            count["registers, other power"] += 1
            continue
        power[group] += total
        count[group] += 1
    missing = set(instances) - listed
    if missing:
        fail(f"{level}: {len(missing)} netlist instances are not in the table, e.g. {sorted(missing)[0]}")

    table_mw = sum(row[3] for row in rows) * 1e3
    return dict(rows=rows, report=report, activity=activity, cells=cells, instances=instances,
                power=power, count=count, table_mw=table_mw, clock_pins=clock_pins,
                clock_pin_w=clock_pin_w, mux_of=mux_of, stray=stray)


def subset(result, pattern):
    # Registers of a bank with their clock pins and hold multiplexers
    total = {row[0]: row[3] for row in result["rows"]}
    registers = [name for name in result["clock_pins"] if pattern.match(name)]
    pins_mw = sum(result["clock_pin_w"][name] for name in registers) * 1e3
    flops_mw = sum(total[name] for name in registers) * 1e3 - pins_mw
    muxes = {m for name in registers for m in result["mux_of"].get(name, [])}
    mux_mw = sum(total[m] for m in muxes) * 1e3
    return len(registers), pins_mw, flops_mw, len(muxes), mux_mw


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def check(level, result, macros_mw=0.0):
    table_mw = result["table_mw"]
    groups_mw = sum(result["power"].values()) * 1e3
    if abs(groups_mw - table_mw) > TOLERANCE * table_mw:
        fail(f"{level}: groups give {groups_mw:.4f} mW, the table {table_mw:.4f} mW")
    reported = result["report"]["power_mw"] - macros_mw
    if abs(table_mw - reported) > TOLERANCE * reported:
        fail(f"{level}: table sums to {table_mw:.4f} mW, report.json to {reported:.4f} mW")


def print_level(level, result):
    power, count = result["power"], result["count"]
    table_mw = result["table_mw"]
    groups_mw = sum(power.values()) * 1e3
    print(f"\n{level}: {len(result['rows'])} instances, table {table_mw:.3f} mW")
    print(f"  {'group':34s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for group in ORDER:
        if group in count:
            share = 100 * power[group] * 1e3 / table_mw
            print(f"  {group:34s} {count[group]:7d} {power[group] * 1e3:8.3f} {share:6.1f}%")
    cells = sum(count[group] for group in ORDER if group != "register clock pins")
    print(f"  {'total':34s} {cells:7d} {groups_mw:8.3f} {100.0:6.1f}%")

    # Registers with no data or output toggle draw clock pin power alone, so
    # their table power checks the estimate.
    activity = result["activity"]
    internal = {row[0]: row[2] for row in result["rows"]}
    quiet = [name for name in result["clock_pins"]
             if all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0.0 for pin in ("D", "SI", "Q", "QN"))]
    if quiet:
        estimate = sum(result["clock_pin_w"][name] for name in quiet)
        measured = sum(internal[name] for name in quiet)
        print(f"  clock pin estimate on the {len(quiet)} registers without data toggles:"
              f" {estimate * 1e3:.4f} mW against their internal power {measured * 1e3:.4f} mW")

    # Clock pin per register by clock rate
    rates = defaultdict(list)
    for name, pin in result["clock_pins"].items():
        rates[round(activity[f"{name}.{pin}"][0] / 2e6)].append(result["clock_pin_w"][name])
    print("  clock pin per register: " + ", ".join(
        f"{sum(w) / len(w) * 1e6:.3f} uW at {mhz} MHz ({len(w)})"
        for mhz, w in sorted(rates.items(), key=lambda item: -len(item[1])) if len(w) >= 10))

    enabled = [name for name in result["clock_pins"] if ENABLED_NAME.search(name)]
    found = sum(1 for name in enabled if name in result["mux_of"])
    others = len(result["mux_of"]) - found
    members = [m for group in result["mux_of"].values() for m in group]
    area = sum(result["cells"][result["instances"][m][0]]["area"] for m in members)
    print(f"  hold multiplexers found for {len(result['mux_of'])} registers: {found} of the {len(enabled)}"
          f" that synthesis named as enabled, {others} others; {area / len(result['mux_of']):.4f} um2"
          f" of cells per register")
    if result["stray"]:
        print("  clock nets also reach: " + ", ".join(f"{n} x {k}" for k, n in sorted(result["stray"].items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="the sign-off's build folder (build/signoff)")
    parser.add_argument("--run", required=True, help="run that made the sign-off outputs")
    arguments = parser.parse_args()

    limits = tomllib.loads(need(ROOT / "signoff" / "tsu_tile.limits.toml").read_text())
    sram_mw = limits["power"]["macro_mw"]["fakeram_256x128"]

    cells_cache = {}
    port = breakdown("tsu_port", arguments.signoff / "tsu_port", cells_cache)
    tile = breakdown("tsu_tile", arguments.signoff / "tsu_tile", cells_cache)

    partitions = sum(1 for master, _ in tile["instances"].values() if master == "tsu_port")
    srams = sum(1 for master, _ in tile["instances"].values() if master.startswith("fakeram"))
    port_mw = port["report"]["power_mw"]
    outside_mw = partitions * port_mw + srams * sram_mw
    macro_mw = tile["power"]["SRAMs (Liberty)"] * 1e3 + outside_mw
    if abs(macro_mw - tile["report"]["macro_power_mw"]) > TOLERANCE * macro_mw:
        fail(f"tsu_tile: macros give {macro_mw:.4f} mW, report.json macro_power_mw"
             f" {tile['report']['macro_power_mw']:.4f} mW")
    check("tsu_port", port)
    check("tsu_tile", tile, macros_mw=outside_mw)

    print(f"Power at the workload by cell group: {arguments.run}, corner SS, the sign-off's workload activity.")
    print("Made by scripts/power_breakdown.py from build/signoff/NAME: power/instances.tsv, layout/final.v,"
          " activity/activity.tcl and report.json.")
    print(f"Register clock pins are estimated from Liberty at {CLOCK_SLEW_PS:.0f} ps clock slew and the"
          " annotated activity of each pin. The rest of each register's power is under 'registers, other power'.")
    print("A hold multiplexer is the AND-OR cell that drives a register's D or SI, through buffers, and takes"
          " the register's own Q or QN, directly or through one inverter or two-input gate. That gate is"
          " counted with it when it serves the multiplexer alone.")
    print_level("tsu_port", port)
    count, pins_mw, flops_mw, muxes, mux_mw = subset(port, FIFO_STORAGE)
    print(f"  of these, crossing FIFO storage: {count} registers, clock pins {pins_mw:.3f} mW,"
          f" other register power {flops_mw:.3f} mW, {muxes} hold multiplexer cells {mux_mw:.3f} mW")

    print_level("tsu_tile", tile)
    count, pins_mw, flops_mw, muxes, mux_mw = subset(tile, REGISTER_BLOCK)
    block_mw = sum(row[3] for row in tile["rows"] if REGISTER_BLOCK.match(row[0])) * 1e3
    block_cells = sum(1 for row in tile["rows"] if REGISTER_BLOCK.match(row[0]))
    print(f"  of these, register block u_regs: {block_cells} cells {block_mw:.3f} mW, with {count} registers"
          f" (clock pins {pins_mw:.3f} mW, other register power {flops_mw:.3f} mW) and {muxes} hold"
          f" multiplexer cells {mux_mw:.3f} mW")

    top_mw = tile["table_mw"] - tile["power"]["SRAMs (Liberty)"] * 1e3
    sram_each = tile["power"]["SRAMs (Liberty)"] * 1e3 / srams + sram_mw
    total_mw = top_mw + srams * sram_each + partitions * port_mw
    parts = [("top cells (tile table without SRAMs)", top_mw),
             (f"SRAMs, {srams} x ({sram_each - sram_mw:.3f} Liberty + {sram_mw:.3f} power.macro_mw)",
              srams * sram_each),
             (f"partitions, {partitions} x {port_mw:.3f}", partitions * port_mw),
             (f"total (report.json power_mw {tile['report']['power_mw']:.3f})", total_mw)]
    print("\ntsu_tile built up from its parts:")
    for label, value in parts:
        print(f"  {label:52s} {value:8.3f} mW {100 * value / total_mw:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
