#!/usr/bin/env python3
"""Fails unless every top port that meets a partition pin meets, inside the partition, buffers or inverters alone.

The sign-off command's port rule asks for a buffer or pad at each port that switches. At the top it counts a
port that meets a hardened partition's pin as meeting logic, since it times the partition by its views and
does not look inside. This check reads both routed DEF files and follows each such top port into the
partition: an input pin must meet only buffers or inverters there, and an output pin must be driven by one,
as the partition's own sign-off run asks of its ports.
Ports that meet the top's own cells are left to the sign-off command.
"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Unreadable, statements

BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    """DEF escapes brackets in instance names; the pin names and the other file may not."""
    return name.replace("\\", "")


def read_def(path):
    """Components as {name: master}, pins as {name: direction} and nets as {name: [(instance, pin), ...]},
    with ports as ("PIN", name). The sections are split as the floorplan check splits them; a net's
    connections are the words ahead of its first option."""
    text = Path(path).read_text()
    components = {plain(words[1]): words[2] for words in statements(text, "COMPONENTS")}
    pins = {}
    for words in statements(text, "PINS"):
        if "DIRECTION" in words:
            pins[plain(words[1])] = words[words.index("DIRECTION") + 1]
    nets = {}
    for words in statements(text, "NETS"):
        head = words[2:words.index("+")] if "+" in words else words[2:]
        nets[plain(words[1])] = [(plain(a), plain(b)) for a, b in CONNECTION.findall(" ".join(head))]
    if not components or not pins or not nets:
        raise Unreadable(f"{path}: components, pins or nets missing")
    return components, pins, nets


def check(top_def, partition_def, partition_master):
    """Returns (faults, ports checked)."""
    components, pins, nets = read_def(top_def)
    part_components, part_pins, part_nets = read_def(partition_def)
    pin_net = {}
    for net, connections in part_nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
    partitions = {name for name, master in components.items() if master == partition_master}
    if not partitions:
        raise Unreadable(f"{top_def}: no instance of {partition_master}")
    faults = []
    checked = 0
    for net, connections in nets.items():
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if not ports:
            continue
        for instance, pin in connections:
            if instance not in partitions:
                continue
            checked += 1
            if pin not in part_pins:
                faults.append(f"{instance}/{pin}: no such pin in the partition")
                continue
            if pin not in pin_net:
                faults.append(f"{instance}/{pin}: the partition's pin meets no net")
                continue
            inner = [(part_components.get(i, "?"), p) for i, p in part_nets[pin_net[pin]] if i != "PIN"]
            if part_pins[pin] == "INPUT":
                # an input meets buffers or inverters alone, at their input
                good = bool(inner) and all(BUFFER_MASTER.match(master) and p == "A" for master, p in inner)
            else:
                # an output is driven by a buffer or an inverter
                good = any(BUFFER_MASTER.match(master) and p == "Y" for master, p in inner)
            if not good:
                faults.append(f"port {ports[0]} via {instance}/{pin} ({part_pins[pin].lower()}) meets "
                              f"{sorted(set(inner)) or 'nothing'} inside the partition")
    if not checked:
        raise Unreadable("no top port meets a partition pin")
    return faults, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", required=True, help="the partition's routed DEF")
    parser.add_argument("--master", default="hxu_port", help="the partition's cell name at the top")
    args = parser.parse_args()
    try:
        faults, checked = check(args.top, args.partition, args.master)
    except (OSError, Unreadable) as error:
        print(f"PORT BUFFER CHECK FAIL: {error}")
        return 1
    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if faults:
        print(f"PORT BUFFER CHECK FAIL: {len(faults)} of {checked} port-to-partition connections meet logic")
        return 1
    print(f"PORT BUFFER CHECK PASS: {checked} port-to-partition connections meet buffers or inverters inside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
