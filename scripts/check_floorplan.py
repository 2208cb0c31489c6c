#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# utilization in percent: placed cells with taps, no fill or decap, plus macro footprints, over the core
UTILIZATION = {"hxu_port": 58.0, "hxu_top": 52.0}
UTILIZATION_TOLERANCE = 2.0
ROW_HEIGHT = 0.27
MAX_CHANNEL = 12.0
BANK_OFFSET = 15.0
CLOCK_PIN_OFFSET = 1.5
UPRIGHT = {"N", "FN", "S", "FS"}
SRAM = "fakeram_256x128"
PARTITION = "hxu_port"
M4_PITCH = 0.048


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise Unreadable(f"{path} sets no {name}")
    return settings[name]


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"pins": {}, "obstructions": {}, "class": "", "clock_pins": set()})
                layer = pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin, layer = words[1], None
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[:2] == ["USE", "CLOCK"] and pin:
                macro["clock_pins"].add(pin)
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                layer = "OBS"
            elif words[0] == "LAYER" and layer:
                layer = words[1]
            elif words[0] == "RECT" and layer and layer != "OBS":
                box = tuple(float(value) for value in words[1:5])
                macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section")
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}}
    for words in statements(text, "COMPONENTS"):
        placed = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")), None)
        if placed is None:
            raise Unreadable(f"{words[1]} is not placed")
        x, y = int(words[placed + 2]) / units, int(words[placed + 3]) / units
        design["components"][words[1]] = {"master": words[2], "x": x, "y": y, "orient": words[placed + 5]}
    for words in statements(text, "PINS"):
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        placed = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        at = (int(words[placed + 2]) / units, int(words[placed + 3]) / units) if placed else None
        design["pins"][words[1]] = {"layers": layers, "use": use, "at": at}
    for words in statements(text, "NETS"):
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    return design


def layer_number(layer):
    return int(layer[1:])


class Checker:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, item, faults):
        if faults:
            self.failed += 1
            print(f"FAIL {item}: " + "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
        else:
            self.passed += 1
            print(f"PASS {item}")


def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design, settings, path):
    bottom, top, left, right = (float(value) for value in setting(settings, "core_margin", path))
    die = design["die"]
    return (die[0] + left, die[1] + bottom, die[2] - right, die[3] - top)


def check_utilization(checker, level, design, lef, core):
    cells = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILL", "DECAP")):
            continue
        width, height = lef[master]["size"]
        if lef[master]["class"].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    percent = 100 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))
    target = UTILIZATION[level]
    faults = [] if abs(percent - target) <= UTILIZATION_TOLERANCE else [f"{percent:.1f}% against {target:.0f}%"]
    checker.check(f"{level} utilization {percent:.1f}%", faults)


def check_pin_order(checker, level, design, order_path):
    edges = {}
    for line in order_path.read_text().splitlines():
        match = re.match(r"(south|north)\s+(\S+)$", line)
        if match:
            edges.setdefault(match.group(1), []).append(match.group(2))
    if not edges:
        raise Unreadable(f"{order_path} lists no pins")
    top = design["die"][3]
    for edge, names in edges.items():
        faults = []
        last = None
        for name in names:
            pin = design["pins"].get(name)
            if pin is None or pin["at"] is None:
                faults.append(f"{name} is not placed")
                continue
            x, y = pin["at"]
            if abs(y - (0.0 if edge == "south" else top)) > 0.1:
                faults.append(f"{name} is off the {edge} edge")
            if last is not None and x <= last[1]:
                faults.append(f"{name} at {x:.3f} um is not east of {last[0]}")
            last = (name, x)
        checker.check(f"{level} {edge} pins in order ({len(names)})", faults)


def check_layers(checker, level, design, settings, settings_path, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    faults = []
    for name in ("signal_layers", "clock_layers"):
        highest = setting(settings, name, settings_path)[0].split("-")[-1]
        if layer_number(highest) > layer_number(top_layer):
            faults.append(f"{name} reach {highest}, above {top_layer}")
    if setting(settings, "signal_layers", settings_path)[0].split("-")[-1] != top_layer:
        faults.append(f"signal layers do not end at {top_layer}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or set(pin["layers"]) != {supply_layer}:
                faults.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {supply_layer}")
        elif any(layer_number(layer) > layer_number(top_layer) for layer in pin["layers"]):
            faults.append(f"{name} on {pin['layers']}")
    checker.check(f"{level} routing layers up to {top_layer}, supply pins on {supply_layer}", faults)


def check_partition_crossing(checker, lef, top_layer):
    macro = lef.get(PARTITION)
    if macro is None:
        raise Unreadable(f"no LEF view of {PARTITION}")
    width, height = macro["size"]
    faults = []
    for number in range(1, layer_number(top_layer)):
        boxes = macro["obstructions"].get(f"M{number}", [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes):
            faults.append(f"M{number} is open over the partition")
    checker.check(f"top crosses the partitions only on {top_layer}", faults)


def index_of(name, prefix):
    match = re.search(prefix + r"(\d+)", name)
    return int(match.group(1)) if match else None


def check_top_macros(checker, design, lef, settings, path, core):
    components = design["components"]
    partitions = sorted((name for name, c in components.items() if c["master"] == PARTITION), key=lambda n: index_of(n, "u_port"))
    srams = [name for name, c in components.items() if c["master"] == SRAM]
    boxes = {name: box_of(components[name], lef) for name in partitions + srams}

    faults = []
    if [index_of(name, "u_port") for name in partitions] != list(range(8)):
        faults.append(f"partitions are {partitions}")
    for name in partitions:
        if components[name]["orient"] != "N":
            faults.append(f"{name} is {components[name]['orient']}, not R0")
    grid_x, grid_y = (float(value) for value in setting(settings, "partition_grid", path))
    # the partitions stand on the port strip, clear of it by their halo
    strip = int(setting(settings, "strip_rows", path)[0]) * ROW_HEIGHT + float(setting(settings, "macro_halo", path)[0])
    for name in partitions:
        if not 0 <= boxes[name][1] - core[1] - strip <= grid_y + 1e-6:
            faults.append(f"{name} does not stand on the port strip at the south edge")
    for name in partitions:
        x, y = components[name]["x"], components[name]["y"]
        if abs(x / grid_x - round(x / grid_x)) > 1e-6 or abs(y / grid_y - round(y / grid_y)) > 1e-6:
            faults.append(f"{name} is off the partition grid")
    for west, east in zip(partitions, partitions[1:]):
        channel = boxes[east][0] - boxes[west][2]
        if not 0 < channel <= MAX_CHANNEL:
            faults.append(f"channel {west} to {east} is {channel:.3f} um")
    checker.check("top partitions R0 in core order along the south edge", faults)

    faults = []
    banks = {}
    for name in srams:
        if components[name]["orient"] not in UPRIGHT:
            faults.append(f"{name} is turned ({components[name]['orient']})")
        if abs(components[name]["y"] / M4_PITCH - round(components[name]["y"] / M4_PITCH)) > 1e-6:
            faults.append(f"{name} pins are off the M4 tracks")
        banks.setdefault(index_of(name, "u_bank"), []).append(name)
    if sorted(banks) != list(range(8)):
        faults.append(f"SRAMs fall into banks {sorted(banks, key=str)}")
    for bank, names in sorted(banks.items(), key=lambda item: str(item[0])):
        if len(names) != 2:
            faults.append(f"bank {bank} has {len(names)} SRAMs")
            continue
        west, east = sorted(names, key=lambda name: boxes[name][0])
        if components[west]["orient"] != "FN" or components[east]["orient"] != "N":
            faults.append(f"bank {bank} pin edges do not face each other")
        centre = (boxes[west][0] + boxes[east][2]) / 2
        column = f"u_port{bank}"
        if column in boxes and abs(centre - (boxes[column][0] + boxes[column][2]) / 2) > BANK_OFFSET:
            faults.append(f"bank {bank} is over {BANK_OFFSET:.0f} um from its column")
    checker.check("top SRAMs upright, MY west of R0 in each bank, over their columns", faults)
    return partitions, srams, boxes


def check_top_keepouts(checker, design, lef, settings, path, core, partitions, srams, boxes):
    halo = float(setting(settings, "macro_halo", path)[0])
    spine_height = float(setting(settings, "spine_height", path)[0])
    macros = set(partitions) | set(srams)
    cells = {name: box_of(c, lef) for name, c in design["components"].items() if name not in macros}
    faults = []
    for macro in macros:
        x0, y0, x1, y1 = boxes[macro]
        keepout = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        faults += [f"{cell} within {halo} um of {macro}" for cell, box in cells.items() if overlaps(box, keepout)]
    for west, east in zip(partitions, partitions[1:]):
        channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
        faults += [f"{cell} in the channel east of {west}" for cell, box in cells.items() if overlaps(box, channel)]
    checker.check(f"top keep-outs of {halo} um around macros and empty channels", faults)

    spine_bottom = max(boxes[name][3] for name in srams) + halo
    faults = []
    if core[3] - spine_bottom < spine_height - 1e-6:
        faults.append(f"spine is {core[3] - spine_bottom:.3f} um high")
    # the fab clock mux, found as the cells on clk_fab and their siblings in its wrapper
    clock_cells = {cell for pins in design["nets"].values() if ("PIN", "clk_fab") in pins for cell, _ in pins if cell != "PIN"}
    # through the root buffer to the mux
    roots = {cell for cell in clock_cells if design["components"][cell]["master"].startswith("BUF")}
    clock_cells |= {cell for pins in design["nets"].values() if any(cell in roots for cell, _ in pins)
                    for cell, _ in pins if cell != "PIN"}
    wrappers = {cell.rsplit("/", 1)[0] + "/" for cell in clock_cells if "/" in cell}
    spine = (core[0], spine_bottom, core[2], core[3])
    for cell, box in cells.items():
        master = design["components"][cell]["master"]
        allowed = cell in clock_cells or any(cell.startswith(prefix) for prefix in wrappers)
        if overlaps(box, spine) and not allowed and not master.startswith("TAPCELL"):
            faults.append(f"{cell} ({master}) in the trunk spine")
    checker.check(f"top trunk spine of {core[3] - spine_bottom:.2f} um kept free", faults)


def check_top_pins(checker, design, boxes, partitions):
    faults = []
    spans = {index_of(name, "u_port"): (boxes[name][0], boxes[name][2]) for name in partitions}
    west_end, east_end = boxes[partitions[0]][0], boxes[partitions[-1]][2]
    channels = [(boxes[west][2], boxes[east][0]) for west, east in zip(partitions, partitions[1:])]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        core = re.match(r"(?:core(\d+)_|clk_core(\d+)$|rst_core(\d+)_n$)", name)
        if core:
            low, high = spans[int(next(group for group in core.groups() if group))]
            if y > 0.1 or not low <= x <= high:
                faults.append(f"{name} is not under its partition")
        elif name.startswith("west_"):
            if y > 0.1 or x >= west_end:
                faults.append(f"{name} is not at the west end of the south edge")
        elif name.startswith("east_"):
            if y > 0.1 or x <= east_end:
                faults.append(f"{name} is not at the east end of the south edge")
        elif name not in ("clk_fab", "clk_scan") and (y > 0.1 or not any(low < x < high for low, high in channels)):
            faults.append(f"{name} is not in a channel between partitions")
    for name in ("clk_fab", "clk_scan"):
        clock = design["pins"].get(name)
        if clock is None or clock["at"] is None or abs(clock["at"][0] - design["die"][2] / 2) > CLOCK_PIN_OFFSET \
                or abs(clock["at"][1] - design["die"][3]) > 0.1:
            faults.append(f"{name} is not at the middle of the north edge")
    checker.check("top core ports under their partitions, links at the ends, test pins in channels, clocks mid north", faults)


def check_scan(checker, level, design, lef, chains):
    components, nets = design["components"], design["nets"]
    net_of = {pin: net for net, pins in nets.items() for pin in pins}

    def pins_of(cell):
        return lef[components[cell]["master"]]["pins"]

    def signal_pins(cell):
        return [name for name, way in pins_of(cell).items() if way in ("INPUT", "OUTPUT")]

    roots_of = {}

    def clock_roots(net):
        if net not in roots_of:
            roots_of[net] = set()
            roots = set()
            for cell, pin in nets[net]:
                if cell == "PIN":
                    roots.add(pin)
                    continue
                pins = pins_of(cell)
                if pins.get(pin) != "OUTPUT" or lef[components[cell]["master"]]["class"].startswith("BLOCK"):
                    continue
                if "CLK" in pins:
                    inputs = ["CLK"] if pin == "GCLK" else []
                else:
                    inputs = [name for name, way in pins.items() if way == "INPUT"]
                for name in inputs:
                    if (cell, name) in net_of:
                        roots |= clock_roots(net_of[(cell, name)])
            roots_of[net] = roots
        return roots_of[net]

    def scan_step(net, chain):
        """The next flop, or partition, and the net after it; buffers between them are passed."""
        queue, seen = [net], {net}
        while queue:
            net = queue.pop(0)
            for cell, pin in nets[net]:
                if cell == "PIN":
                    if pin == f"scan_out[{chain}]":
                        return "end", None
                elif pin == "SI":
                    return cell, net_of.get((cell, "QN")) or net_of.get((cell, "Q"))
                elif components[cell]["master"] == PARTITION and pin.startswith("scan_in"):
                    return ("partition", f"{cell}/{pin}"), net_of.get((cell, pin.replace("scan_in", "scan_out")))
                elif pins_of(cell).get(pin) == "INPUT" and len(signal_pins(cell)) == 2:
                    output = net_of.get((cell, "Y"))
                    if output and output not in seen and len(seen) < 500:
                        seen.add(output)
                        queue.append(output)
        return None, None

    clock_ports = {name for name in design["pins"] if name.startswith("clk_") and name != "clk_scan"}
    scan_flops = {name for name, c in components.items() if "SI" in lef[c["master"]]["pins"]}
    stitched = set()
    for chain, clock in chains.items():
        faults, steps = [], []
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        while net is not None and len(steps) <= len(components):
            step, net = scan_step(net, chain)
            if step is not None:
                steps.append(step)
        if steps[-1:] != ["end"]:
            faults.append(f"scan_in[{chain}] does not reach scan_out[{chain}]")
        flops = [step for step in steps if isinstance(step, str) and step in components]
        through = [step[1] for step in steps if isinstance(step, tuple)]
        if isinstance(clock, str) and clock.startswith("u_port"):
            if through != [clock]:
                faults.append(f"passes through {through or 'no partition'}, not {clock}")
        else:
            for flop in flops:
                roots = clock_roots(net_of[(flop, "CLK")]) & clock_ports if (flop, "CLK") in net_of else set()
                if roots != {clock}:
                    faults.append(f"{flop} is clocked from {sorted(roots)}, not {clock}")
            if flops and "first_stage" in flops[-1]:
                faults.append(f"chain ends on the synchronizer stage {flops[-1]}")
        stitched |= set(flops)
        checker.check(f"{level} scan chain {chain} {'through' if through else 'on'} {clock} ({len(flops)} flops)", faults)
    loose = sorted(scan_flops - stitched)
    checker.check(f"{level} every scan flop in a chain", [f"{len(loose)} unstitched, such as {loose[0]}"] if loose else [])


def check_level(checker, level, def_path, lef):
    flow = ROOT / "flow" / level
    settings_path = flow / "settings.tcl"
    settings = read_settings(settings_path)
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    design = read_def(def_path)
    missing = sorted({c["master"] for c in design["components"].values()} - set(lef))
    if missing:
        raise Unreadable(f"no LEF view of {missing[:5]}")
    core = core_box(design, settings, settings_path)

    check_utilization(checker, level, design, lef, core)
    check_pin_order(checker, level, design, flow / "pin_order.cfg")
    check_layers(checker, level, design, settings, settings_path, limits)
    words = setting(settings, "scan_chains", settings_path)
    chains = {int(chain): clock for chain, clock in zip(words[::2], words[1::2])}
    if level == "hxu_top":
        check_partition_crossing(checker, lef, limits["routing"]["top_layer"])
        partitions, srams, boxes = check_top_macros(checker, design, lef, settings, settings_path, core)
        check_top_keepouts(checker, design, lef, settings, settings_path, core, partitions, srams, boxes)
        check_top_pins(checker, design, boxes, partitions)
        chains.update({chain: f"u_port{chain // 2}/scan_in[{chain % 2}]" for chain in range(16)})
    check_scan(checker, level, design, lef, chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed DEF of hxu_top")
    parser.add_argument("--partition", required=True, help="placed DEF of hxu_port")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    checker = Checker()
    try:
        lef = read_lef(args.lef)
        check_level(checker, "hxu_port", args.partition, lef)
        check_level(checker, "hxu_top", args.top, lef)
    except (OSError, KeyError, ValueError, IndexError, AttributeError, tomllib.TOMLDecodeError, Unreadable) as error:
        checker.failed += 1
        print(f"FAIL unreadable input: {type(error).__name__}: {error}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
