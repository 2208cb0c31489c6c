#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate-level netlist, from each scan_in bit to its scan_out bit."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

FLOP = re.compile(r"^SDF[HL]x\d+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    stream = list(tokens(text))
    modules = {}
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        if value != "module":
            raise Unreadable(f"{path}: expected module, found {value!r}")
        module, position = read_module(stream, position + 1)
        modules[module.name] = module
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def read_module(stream, position):
    def take():
        nonlocal position
        if position >= len(stream):
            raise Unreadable("netlist ends inside a module")
        item = stream[position]
        position += 1
        return item

    def statement():
        items = []
        while True:
            item = take()
            if item[1] == ";":
                return items
            items.append(item)

    module = Module(name_of(take()))
    statement()
    while True:
        kind, value = take()
        if value == "endmodule":
            return module, position
        items = statement()
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            width, names = declaration(items)
            for name in names:
                if width:
                    module.ranges[name] = width
                if value != "wire":
                    module.ports[name] = value
        elif kind == "name" and value == "assign":
            split = next(i for i, item in enumerate(items) if item[1] == "=")
            module.assigns.append((items[:split], items[split + 1:]))
        elif kind in ("name", "escaped"):
            module.instances.append(instance(value, items))
        else:
            raise Unreadable(f"module {module.name}: unexpected {value!r}")


def name_of(item):
    kind, value = item
    if kind == "escaped":
        return value if "[" in value else value[1:]
    if kind == "name":
        return value
    raise Unreadable(f"expected a name, found {value!r}")


def declaration(items):
    width = None
    if items and items[0][1] == "[":
        msb, lsb = int(items[1][1]), int(items[3][1])
        width = (msb, lsb)
        items = items[5:]
    names = [name_of(item) for item in items if item[1] != ","]
    return width, names


def instance(master, items):
    position = 0
    if items[0][1] == "#":
        depth = 0
        position = 1
        while True:
            value = items[position][1]
            position += 1
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                break
    name = name_of(items[position]).lstrip("\\")
    connections = []
    position += 2
    while position < len(items) - 1:
        if items[position][1] == ",":
            position += 1
            continue
        if items[position][1] != ".":
            raise Unreadable(f"instance {name}: unexpected {items[position][1]!r}")
        pin = name_of(items[position + 1]).lstrip("\\")
        depth = 0
        start = position + 3
        position = start
        while depth > 0 or items[position][1] != ")":
            depth += items[position][1] in "({["
            depth -= items[position][1] in ")}]"
            position += 1
        connections.append((pin, items[start:position]))
        position += 1
    return master, name, connections


class Netlist:
    def __init__(self, module):
        self.module = module
        self.driver = {}
        self.touches = {}
        self.cells = {}
        self.flops = set()
        self.inputs = {bit for port, direction in module.ports.items() if direction == "input"
                       for bit in self.bits(port)}
        for target, source in module.assigns:
            for out, into in zip(self.expression(target), self.expression(source)):
                self.drive(out, ("assign", f"assign {out}", {"A": into}))
        for master, name, connections in module.instances:
            pins = {}
            for pin, items in connections:
                nets = self.expression(items)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            base = VT_SUFFIX.sub("", master)
            if FLOP.match(base):
                kind, output = "flop", "QN"
                self.flops.add(name)
            elif BUFFER.match(base):
                kind, output = "buffer", "Y"
            elif INVERTER.match(base):
                kind, output = "inverter", "Y"
            else:
                kind, output = master, None
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin == output:
                    self.drive(net, (kind, name, pins))
                elif output is None:
                    self.touches.setdefault(net, []).append((name, pin))

    def bits(self, name):
        if name in self.module.ranges:
            msb, lsb = self.module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items):
        if not items:
            return [None]
        if items[0][1] == "{":
            nets = []
            part = []
            depth = 0
            for item in items[1:-1]:
                if item[1] == "," and depth == 0:
                    nets += self.expression(part)
                    part = []
                    continue
                depth += item[1] == "{"
                depth -= item[1] == "}"
                part.append(item)
            return nets + self.expression(part)
        kind, value = items[0]
        if kind == "number":
            size = value.split("'")[0] if "'" in value else ""
            return [f"const:{value}"] * (int(size) if size else 1)
        name = name_of(items[0])
        if len(items) == 1:
            return self.bits(name)
        if len(items) == 4 and items[1][1] == "[" and items[2][0] == "number":
            return [f"{name}[{items[2][1]}]"]
        raise Unreadable(f"unsupported expression {' '.join(value for _, value in items)}")

    def drive(self, net, cell):
        if net in self.driver:
            raise Broken(f"net {net} is driven by {self.driver[net][1]} and by {cell[1]}")
        self.driver[net] = cell


def trace(netlist, chain, macros, owner):
    """Walk back from scan_out[chain] to scan_in[chain]; return members, length, parity and inverters."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    members = []
    inverters = []
    length = 0
    parity = 0
    seen = set()
    while net != start:
        if net in seen:
            raise Broken(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net in netlist.driver:
            kind, name, pins = netlist.driver[net]
            if kind == "flop":
                if name in owner:
                    raise Broken(f"{name} is in chains {owner[name]} and {chain}")
                members.append(name)
                length += 1
                parity ^= 1
                net = pins.get("SI")
                if net is None:
                    raise Broken(f"chain {chain}: SI of {name} is open")
            else:
                if kind == "inverter":
                    inverters.append(name)
                net = pins.get("A")
            continue
        if net in netlist.inputs:
            raise Broken(f"chain {chain}: reaches input {net} instead of {start}")
        touches = netlist.touches.get(net, [])
        scan_pins = [(name, pin) for name, pin in touches
                     if netlist.cells[name][0] in macros and re.fullmatch(r"scan_out\[\d+\]", pin)]
        if len(scan_pins) != 1:
            cells = ", ".join(f"{name}/{pin}" for name, pin in touches[:4]) or "nothing"
            raise Broken(f"chain {chain}: net {net} has no scan driver (it reaches {cells})")
        name, pin = scan_pins[0]
        master, pins = netlist.cells[name]
        index = pin[len("scan_out["):-1]
        if index not in macros[master]:
            raise Broken(f"chain {chain}: {master} {name} has no chain {index}")
        members.append(f"{name}/{pin}")
        length += macros[master][index]["length"]
        parity ^= macros[master][index]["parity"]
        net = pins.get(f"scan_in[{index}]")
        if net is None:
            raise Broken(f"chain {chain}: scan_in[{index}] of {name} is open")
    members.reverse()
    return members, length, parity, inverters


def check_enables(netlist, flops):
    """Every chained flop must take SE from scan_en through buffers and pairs of inverters."""
    parity_to_enable = {"scan_en": 0}
    bad = []
    for name in sorted(flops):
        net = netlist.cells[name][1].get("SE")
        path = []
        while net is not None and net not in parity_to_enable:
            kind, _, pins = netlist.driver.get(net, (None, None, {}))
            if kind not in ("buffer", "inverter", "assign"):
                break
            path.append((net, kind == "inverter"))
            net = pins.get("A")
        parity = parity_to_enable.get(net)
        for step, inverts in reversed(path):
            parity = None if parity is None else parity ^ inverts
            parity_to_enable[step] = parity
        if parity != 0:
            bad.append(name)
    return bad


def write_include(path, top, chains, ties, scan_clocks):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(f"1'b{chain['parity']}" for chain in chains)
    connections = [f".{port}(clk_scan)" for port in scan_clocks] + [f".{port}('0)" for port in ties]
    text = (
        f"`define SCAN_DUT {top}\n"
        f"`define SCAN_CONNECTIONS {', '.join(connections)}\n"
        f"localparam int SCAN_CHAINS = {len(chains)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_PARITY [SCAN_CHAINS] = '{{{parities}}};\n"
    )
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to trace, the only module of the file by default")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=JSON",
                        help="a hard macro's chains, from this script's --json output for its own netlist")
    parser.add_argument("--scan-clock", action="append", default=[], metavar="PORT",
                        help="clock input driven by the scan clock in the testbench")
    parser.add_argument("--include", help="SystemVerilog include for the shift testbench")
    parser.add_argument("--json", help="chains as JSON")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
    except (IndexError, StopIteration, ValueError) as error:
        sys.exit(f"scan chains: unreadable netlist: {args.netlist}: malformed statement ({error or type(error).__name__})")
    except Unreadable as error:
        sys.exit(f"scan chains: unreadable netlist: {error}")
    if args.top:
        if args.top not in modules:
            sys.exit(f"scan chains: module {args.top} not in {args.netlist}")
        module = modules[args.top]
    elif len(modules) == 1:
        module = next(iter(modules.values()))
    else:
        sys.exit(f"scan chains: {args.netlist} holds {len(modules)} modules, name one with --top")

    macros = {}
    for item in args.macro:
        master, _, path = item.partition("=")
        try:
            macros[master] = {str(chain["chain"]): chain for chain in json.loads(Path(path).read_text())["chains"]}
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"scan chains: unreadable chains of {master}: {error}")

    if module.ranges.get("scan_in") is None or module.ranges.get("scan_out") is None:
        sys.exit(f"scan chains: {module.name} has no scan_in and scan_out buses")
    msb, lsb = module.ranges["scan_in"]
    indices = range(min(msb, lsb), max(msb, lsb) + 1)

    try:
        netlist = Netlist(module)
        chains = []
        owner = {}
        for chain in indices:
            members, length, parity, inverters = trace(netlist, chain, macros, owner)
            if not members:
                raise Broken(f"chain {chain}: scan_in reaches scan_out through no flop")
            # every flop inverts (QN only), so inverters between flops must come in pairs
            if len(inverters) % 2:
                raise Broken(f"chain {chain}: {len(inverters)} inverters between flops ({', '.join(inverters[:3])} ...), "
                             f"an odd count, so scan_out is the complement of what its flops shift")
            for member in members:
                if member in owner:
                    raise Broken(f"{member} is in chains {owner[member]} and {chain}")
                owner[member] = chain
            chains.append({"chain": chain, "length": length, "parity": parity,
                           "flops": sum(member in netlist.flops for member in members),
                           "first": members[0] if members else None, "last": members[-1] if members else None})
            print(f"chain {chain}: {length} bits, parity {parity}, {len(inverters)} inverters, "
                  f"{members[0]} to {members[-1]}")
    except Broken as error:
        sys.exit(f"scan chains: broken: {error}")
    except Unreadable as error:
        sys.exit(f"scan chains: unreadable netlist: {error}")

    faults = []
    unchained = sorted(set(netlist.flops) - set(owner))
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    no_enable = check_enables(netlist, owner.keys() & netlist.flops)
    if no_enable:
        faults.append(f"{len(no_enable)} chained flops whose SE is not scan_en, first {no_enable[0]}")
    for fault in faults:
        print(f"scan chains: broken: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)

    ties = [port for port, direction in module.ports.items()
            if direction == "input" and port not in ("clk_scan", "scan_mode", "scan_en", "scan_in")
            and port not in args.scan_clock]
    if args.include:
        write_include(args.include, module.name, chains, ties, args.scan_clock)
    if args.json:
        Path(args.json).write_text(json.dumps({"top": module.name, "chains": chains}, indent=2) + "\n")
    print(f"scan chains: {len(chains)} chains, {len(owner)} members, {len(netlist.flops)} scan flops")


if __name__ == "__main__":
    main()
