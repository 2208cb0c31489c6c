#!/usr/bin/env python3
"""Count the placed cells of a routed top DEF by purpose, with their area from the LEF files."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from check_floorplan import Unreadable, read_lef

PURPOSES = [
    ("logic", "logic"),
    ("bank bus", "repeaters on the sideways bank buses"),
    ("hold", "hold cells"),
    ("clock", "clock tree (buffers, gates, fab clock mux)"),
    ("port", "port buffers (port strip and clk_fab root)"),
    ("scan enable", "scan_en tree buffers"),
    ("tap", "taps"),
]

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
HOLD_MASTER = re.compile(r"^HB\d")
# hold repair names its cells hold<N>, and some of them are plain buffers
HOLD_NAME = re.compile(r"^hold\d+$")
GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf_|trunk_)|_pad\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Master:
    def __init__(self, name, macro):
        self.name = name
        width, height = macro.get("size", (0.0, 0.0))
        self.area = width * height
        self.kind = macro["class"]
        self.outputs = {pin for pin, direction in macro["pins"].items() if direction == "OUTPUT"}
        self.clock_pins = macro["clock_pins"]


def plain(name):
    return name.replace("\\", "")


def read_masters(paths):
    masters = {name: Master(name, macro) for name, macro in read_lef(paths).items()}
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def read_def(path):
    """Components as {name: (master, placed)}, port directions as {name: direction} and nets as
    {name: [(instance, pin), ...]} with ports as ("PIN", name)."""
    components, ports, nets = {}, {}, {}
    section = None
    words = []
    skipping = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                head = stripped.split(" ", 1)[0]
                if head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "NETS":
                if stripped.startswith("-"):
                    name = plain(stripped.split()[1])
                    nets[name] = []
                    skipping = False
                if not skipping:
                    before = stripped.split("+", 1)[0]
                    nets[name] += [(plain(a), plain(b)) for a, b in CONNECTION.findall(before)]
                    skipping = "+" in stripped
                continue
            words += stripped.split()
            if not words or words[-1] != ";":
                continue
            if words[0] == "-" and section == "COMPONENTS":
                placed = any(word in ("PLACED", "FIXED", "FIRM", "COVER") for word in words)
                components[plain(words[1])] = (words[2], placed)
            elif words[0] == "-" and section == "PINS" and "DIRECTION" in words:
                ports[plain(words[1])] = words[words.index("DIRECTION") + 1]
            words = []
    for wanted, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if not found:
            raise Unreadable(f"{path}: no {wanted} section or an empty one")
    return components, ports, nets


class Layout:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.masters = masters
        self.pins = defaultdict(dict)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins[instance][pin] = net

    def master(self, instance):
        return self.masters.get(self.components.get(instance, (None, False))[0])

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin) == "INPUT"
        master = self.master(instance)
        return master is not None and pin in master.outputs

    def loads(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if i != "PIN" and not self.is_output(i, p)]

    def drivers(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if self.is_output(i, p)]

    def output_nets(self, instance):
        master = self.master(instance)
        return [net for pin, net in self.pins[instance].items() if master and pin in master.outputs]

    def input_nets(self, instance):
        master = self.master(instance)
        return [net for pin, net in self.pins[instance].items() if master and pin not in master.outputs]

    def repeater(self, instance):
        return instance in self.components and bool(REPEATER.match(self.components[instance][0]))


def port_buffers(layout, clock_ports, partition):
    """A buffer alone on a top port's net whose other net meets only partition pins (the port strip), or
    alone on a clock port's net (the clk_fab root buffer)."""
    found = set()
    for net, connections in layout.nets.items():
        ports = [p for i, p in connections if i == "PIN"]
        cells = [i for i, p in connections if i != "PIN"]
        if not ports or len(cells) != 1 or not BUFFER.match(layout.components.get(cells[0], ("", 0))[0]):
            continue
        buffer = cells[0]
        if HOLD_NAME.match(buffer):
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for port in ports for pattern in clock_ports):
            found.add(buffer)
            continue
        for other in layout.pins[buffer].values():
            if other == net:
                continue
            beyond = [i for i, p in layout.nets[other] if i != buffer]
            if beyond and all(i in layout.components and layout.components[i][0] == partition for i in beyond):
                found.add(buffer)
    return found


def clock_tree(layout, clock_ports, mux_prefix):
    """Walks from the clock ports to the clock pins of registers, SRAMs and partitions. Returns the cells on
    the way and those that a clock reaches but that are neither a buffer, a gate nor the fab clock mux."""
    nets = [net for net, connections in layout.nets.items()
            if any(i == "PIN" and any(fnmatch.fnmatchcase(p, pattern) for pattern in clock_ports)
                   for i, p in connections)]
    seen_nets = set(nets)
    cells, strange = set(), set()
    while nets:
        net = nets.pop()
        for instance, pin in layout.loads(net):
            master = layout.master(instance)
            if master is None or instance in cells or instance in strange:
                continue
            if master.kind.startswith("BLOCK"):
                continue
            gate = GATE.match(master.name)
            if pin in master.clock_pins and not gate:
                continue
            if not (layout.repeater(instance) or gate or instance.startswith(mux_prefix)):
                strange.add(instance)
                continue
            cells.add(instance)
            for output in layout.output_nets(instance):
                if output not in seen_nets:
                    seen_nets.add(output)
                    nets.append(output)
    return cells, strange


def scan_enable_tree(layout, scan_enable):
    cells = set()
    nets = [net for net, connections in layout.nets.items() if ("PIN", scan_enable) in connections]
    while nets:
        net = nets.pop()
        for instance, pin in layout.loads(net):
            if layout.repeater(instance) and instance not in cells:
                cells.add(instance)
                nets += layout.output_nets(instance)
    return cells


def bank_buses(layout, partition, bank):
    """Repeaters between a partition's to_west or to_east pins and a bank: forward from its outputs,
    back from its ready inputs, kept only where the chain ends in the bank's logic."""
    found = set()
    for instance, (master, placed) in layout.components.items():
        if master != partition:
            continue
        for pin, net in layout.pins[instance].items():
            if not re.match(r"^to_(west|east)_", pin):
                continue
            forward = layout.is_output(instance, pin)
            chain, ends, nets = set(), set(), [net]
            while nets:
                current = nets.pop()
                for cell, _ in layout.loads(current) if forward else layout.drivers(current):
                    if cell == "PIN" or cell == instance or cell in chain:
                        continue
                    if layout.repeater(cell):
                        chain.add(cell)
                        nets += layout.output_nets(cell) if forward else layout.input_nets(cell)
                    else:
                        ends.add(cell)
            if any(fnmatch.fnmatchcase(cell, bank) for cell in ends):
                found |= chain
    return found


def classify(layout, clock_ports, scan_enable, partition, bank, mux_prefix):
    """Returns {purpose: [cells]}, the cells left out as {reason: [cells]} and the unclassified as
    {cell: reason}."""
    ports = port_buffers(layout, clock_ports, partition)
    clock, strange = clock_tree(layout, clock_ports, mux_prefix)
    scan = scan_enable_tree(layout, scan_enable)
    buses = bank_buses(layout, partition, bank)
    purposes, excluded, unknown = defaultdict(list), defaultdict(list), {}
    for instance, (name, placed) in layout.components.items():
        master = layout.masters.get(name)
        if master is None:
            unknown[instance] = f"master {name} is in no LEF file"
        elif master.kind.startswith("BLOCK"):
            excluded[f"macros ({name})"].append(instance)
        elif "SPACER" in master.kind:
            excluded["fill and decap"].append(instance)
        elif not placed:
            unknown[instance] = "not placed"
        elif "WELLTAP" in master.kind:
            purposes["tap"].append(instance)
        elif instance in ports:
            purposes["port"].append(instance)
        elif instance in strange:
            unknown[instance] = f"{name} on a clock net is neither a buffer, a gate nor the fab clock mux"
        elif instance in clock or instance.startswith(mux_prefix):
            purposes["clock"].append(instance)
        elif CLOCK_NAME.search(instance) or GATE.match(name):
            unknown[instance] = f"named or built as a clock cell ({name}) but on no clock net"
        elif instance in scan:
            purposes["scan enable"].append(instance)
        elif HOLD_MASTER.match(name) or HOLD_NAME.match(instance):
            purposes["hold"].append(instance)
        elif instance in buses:
            purposes["bank bus"].append(instance)
        elif not layout.pins[instance]:
            unknown[instance] = f"{name} meets no net"
        else:
            purposes["logic"].append(instance)
    return purposes, excluded, unknown


def area(layout, cells):
    return sum(layout.master(cell).area for cell in cells)


def table(layout, purposes, unknown):
    rows = [(title, len(purposes[key]), area(layout, purposes[key])) for key, title in PURPOSES]
    if unknown:
        rows.append(("not classified", len(unknown), area(layout, [c for c in unknown if layout.master(c)])))
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows)))
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - purpose", "     - cells", "     - um2"]
    for title, count, size in rows:
        lines += [f"   * - {title}", f"     - {count:,}", f"     - {size:,.1f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file with cell sizes and pins")
    parser.add_argument("--clock", action="append", default=None, metavar="PORT",
                        help="clock port, a pattern (clk_fab, clk_core*, clk_scan by default)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--partition", default="hxu_port", help="the partition's cell name at the top")
    parser.add_argument("--bank", default="u_bank*", help="pattern of the banks' cell names")
    parser.add_argument("--mux", default="u_fab_clock_mux/", help="name prefix of the fab clock mux cells")
    args = parser.parse_args()
    clock_ports = args.clock or ["clk_fab", "clk_core*", "clk_scan"]

    try:
        masters = read_masters(args.lef)
        layout = Layout(*read_def(args.layout), masters)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, Unreadable) as error:
        print(f"CELL PURPOSE FAIL: unreadable input: {error}")
        return 1

    purposes, excluded, unknown = classify(layout, clock_ports, args.scan_enable, args.partition, args.bank,
                                           args.mux)
    print(table(layout, purposes, unknown))
    print()
    for reason, cells in sorted(excluded.items()):
        print(f"Left out: {reason}, {len(cells):,} cells, {area(layout, cells):,.1f} um2.")
    if unknown:
        for cell, reason in sorted(unknown.items())[:50]:
            print(f"UNCLASSIFIED {cell}: {reason}")
        print(f"CELL PURPOSE FAIL: {len(unknown)} cells of no known purpose")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
