# ==============================================================================
# check_floorplan.py: placed database against floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import odb

# Targets of the specification
PORT_UTILIZATION   = 0.58
UTILIZATION_BAND   = 0.03
PORT_ASPECT        = 1.2
ASPECT_BAND        = 0.1
CHAIN_LIMIT        = 600
PORT_CHAINS        = 16
TILE_CHANNEL_UM    = 12.0
PORT_TOP_LAYER     = "M6"
TILE_TOP_LAYER     = "M7"
PIN_LAYER          = "M5"
SCAN_FLOP          = re.compile(r"^SDFH")
SCAN_FLOP_AREA_KEY = "SDFHx1_ASAP7_75t"


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name:32s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def config_value(config, key):
    found = re.search(rf"^\s*export\s+{key}\s*\??=\s*(\S+)", config.read_text(), re.M)
    if not found:
        raise SystemExit(f"floorplan check: {key} is not set in {config}")
    return found.group(1)


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_filler(inst):
    return inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def pin_places(block):
    die = block.getDieArea()
    margin = block.getDbUnitsPerMicron()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                if y >= die.yMax() - margin:
                    side = "north"
                elif y <= die.yMin() + margin:
                    side = "south"
                elif x <= die.xMin() + margin:
                    side = "west"
                elif x >= die.xMax() - margin:
                    side = "east"
                else:
                    side = "inside"
                places[bterm.getName()] = (side, microns(block, x - die.xMin()), box.getTechLayer().getName())
    return places


def check_pins(check, block, rules):
    places = pin_places(block)
    width = microns(block, block.getDieArea().dx())
    for pattern, side, low, high, layer in rules:
        names = [name for name in places if re.fullmatch(pattern, name)]
        if not names:
            check.item(f"pins {pattern}", False, "no pin matches")
            continue
        wrong = [name for name in names
                 if places[name][0] != side
                 or not low * width <= places[name][1] <= high * width
                 or (layer and places[name][2] != layer)]
        detail = f"{len(names)} pins on {side} from {low:.2f} to {high:.2f} of the width"
        detail += f" on {layer}" if layer else ""
        if wrong:
            first = wrong[0]
            detail += f"; {len(wrong)} misplaced, e.g. {first} at {places[first]}"
        check.item(f"pins {pattern}", not wrong, detail)
    unplaced = [name for name, place in places.items() if place[0] == "inside"]
    check.item("pins on the outline", not unplaced, f"{len(unplaced)} pins inside the die")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def flop_clock(inst):
    """The clock net at the root of a flop's clock, through buffers and clock gates."""
    net = next((iterm.getNet() for iterm in inst.getITerms()
                if iterm.getMTerm().getName() == "CLK" and iterm.getNet()), None)
    for _ in range(64):
        if net is None or net.getBTerms():
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            pin = "CLK"
        elif re.match(r"^(BUF|INV|HB)", master):
            pin = "A"
        else:
            break
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms()
                    if iterm.getMTerm().getName() == pin), None)
    return net.getName() if net is not None else None


def reach(net, found):
    """The first thing that found() returns for a net reached through buffers and inverters."""
    seen = set()
    waiting = [net]
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        hit = found(net)
        if hit is not None:
            return hit
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                waiting += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return None


def next_stage(net):
    """The scan flop whose SI this net drives."""
    def scan_input(net):
        return next((iterm.getInst() for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"
                     and SCAN_FLOP.match(iterm.getInst().getMaster().getName())), None)
    return reach(net, scan_input)


def output_port(net, ports):
    """The scan output port that this net reaches."""
    return reach(net, lambda net: next((bterm.getName() for bterm in net.getBTerms() if bterm.getName() in ports), None))


def check_chains(check, block, domains, chains_expected):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    scan_in = sorted((name for name in ports if name.startswith("scan_in")), key=lambda n: int(re.sub(r"\D", "", n)))
    scan_out = {name for name in ports if name.startswith("scan_out")}
    check.item("scan ports", len(scan_in) == chains_expected, f"{len(scan_in)} scan_in ports, {chains_expected} expected")
    visited = set()
    longest = 0
    for name in scan_in:
        net = ports[name].getNet()
        length = 0
        clocks = set()
        inst = next_stage(net)
        ended = None
        while inst is not None:
            if inst.getName() in visited:
                check.item(f"chain {name}", False, f"revisits {inst.getName()}")
                break
            visited.add(inst.getName())
            length += 1
            clocks.add(domains.get(flop_clock(inst), flop_clock(inst)))
            out = next(iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "QN")
            ended = output_port(out, scan_out)
            inst = next_stage(out) if ended is None else None
        ok = ended is not None and 0 < length <= CHAIN_LIMIT and len(clocks) == 1
        longest = max(longest, length)
        check.item(f"chain {name}", ok, f"{length} flops, domain {sorted(map(str, clocks))}, ends at {ended}")
    missing = len(flops) - len(visited)
    check.item("scan flops on a chain", missing == 0 and flops, f"{len(visited)} of {len(flops)} scan flops, longest chain {longest}")


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
def check_port(check, block, project):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    check.item("aspect", abs(width / height - PORT_ASPECT) <= ASPECT_BAND, f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")

    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = [inst for inst in block.getInsts() if not is_filler(inst)]
    area = sum(cell_area(block, inst) for inst in cells)
    utilization = area / core_area
    check.item("utilization", abs(utilization - PORT_UTILIZATION) <= UTILIZATION_BAND,
               f"{utilization:.3f} of {core_area:.0f} um2 core ({len(cells)} cells, target {PORT_UTILIZATION} +- {UTILIZATION_BAND})")
    check.item("macros", not any(inst.isBlock() for inst in block.getInsts()), "no macro in the partition")

    config = project / "flow/tsu_port/config.mk"
    top = config_value(config, "MAX_ROUTING_LAYER")
    check.item("routing layers", top == PORT_TOP_LAYER, f"MAX_ROUTING_LAYER = {top}, {PORT_TOP_LAYER} expected")
    supply = [pin.getBoxes()[0].getTechLayer().getName()
              for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins()]
    check.item("supply pin layer", bool(supply) and set(supply) == {PORT_TOP_LAYER}, f"supply pins on {sorted(set(supply))}")

    rules = [
        (r"rx_(tap_\w+(\[\d+\])?|clk|rst_n)", "north", 0.0, 0.5, PIN_LAYER),
        (r"tx_(tap_\w+(\[\d+\])?|clk|rst_n)", "north", 0.5, 1.0, PIN_LAYER),
        (r"rx_tag_\w+(\[\d+\])?", "south", 0.0, 0.5, PIN_LAYER),
        (r"tx_rec_\w+(\[\d+\])?", "south", 0.5, 1.0, PIN_LAYER),
        (r"(core_\w+|cfg_\w+|tod_\w+|scan_\w+)(\[\d+\])?", "south", 0.0, 1.0, PIN_LAYER),
    ]
    check_pins(check, block, rules)
    domains = {"rx_clk": "rx", "tx_clk": "tx", "core_clk": "core", "core_gclk": "core"}
    check_chains(check, block, domains, PORT_CHAINS)


def check_tile(check, block, project):
    core = block.getCoreArea()
    die = block.getDieArea()
    parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tsu_port"),
                   key=lambda inst: inst.getBBox().xMin())
    rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                  key=lambda inst: inst.getBBox().xMin())
    check.item("partitions", len(parts) == 4, f"{len(parts)} tsu_port instances")
    check.item("memories", len(rams) == 4, f"{len(rams)} fakeram_256x128 instances")
    for number, (part, ram) in enumerate(zip(parts, rams)):
        box = part.getBBox()
        ram_box = ram.getBBox()
        check.item(f"partition {number} orientation", part.getOrient() == "R0", f"{part.getName()} {part.getOrient()}")
        check.item(f"partition {number} north", abs(box.yMax() - core.yMax()) <= block.getDbUnitsPerMicron() * 8,
                   f"top edge {microns(block, core.yMax() - box.yMax()):.2f} um under the core edge")
        middle = (box.xMin() + box.xMax()) / 2
        check.item(f"memory {number} place", ram.getOrient() == "R0" and ram_box.yMin() == core.yMin()
                   and middle <= ram_box.xMin() and ram_box.xMax() <= box.xMax(),
                   f"{ram.getName()} {ram.getOrient()} at ({microns(block, ram_box.xMin()):.2f}, {microns(block, ram_box.yMin()):.2f})")
    for left, right in zip(parts, parts[1:]):
        gap = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        check.item(f"channel {left.getName()}", 0 < gap <= TILE_CHANNEL_UM, f"{gap:.2f} um")
    config = project / "flow/tsu_tile/config.mk"
    top = config_value(config, "MAX_ROUTING_LAYER")
    check.item("routing layers", top == TILE_TOP_LAYER, f"MAX_ROUTING_LAYER = {top}, {TILE_TOP_LAYER} expected")
    rules = [
        (r"core_clk", "south", 0.0, 0.05, None),
        (r"(ahb_\w+|hclk|hresetn)(\[\d+\])?", "east", 0.0, 1.0, None),
        (r"(tod_load_\w+|core_rst_n)(\[\d+\])?", "west", 0.0, 1.0, None),
        (r"rx_tag_\w+(\[\d+\])?", "south", 0.0, 1.0, None),
        (r"(rx|tx)_tap_\w+(\[\d+\])?", "north", 0.0, 1.0, None),
    ]
    check_pins(check, block, rules)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tsu_port", "tsu_tile"], required=True)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()
    project = Path(__file__).resolve().parent.parent
    if not Path(args.odb).is_file():
        print(f"floorplan check: no database {args.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    check = Checker()
    if args.level == "tsu_port":
        check_port(check, block, project)
    else:
        check_tile(check, block, project)
    print(f"floorplan check: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed or not check.passed else 0)


main()
