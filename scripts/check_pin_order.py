#!/usr/bin/env python3
"""Check that a routed layout's pins lie along each edge in the order of a pin-order file."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_order(path):
    edges = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("south", "north", "west", "east"):
            raise Unreadable(f"{path}:{number}: expected an edge and a pin, got '{line}'")
        edges.setdefault(fields[0], []).append(fields[1])
    if not edges:
        raise Unreadable(f"{path} lists no pins")
    return edges


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable(f"{path} has no units, die area or pin section")
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path} lists {section.group(1)} pins but {len(entries)} were read")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            pins[name] = (int(placed.group(1)), int(placed.group(2)))
    return tuple(int(value) for value in die.groups()), pins


def edge_of(die, point):
    x0, y0, x1, y1 = die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    return min(distances, key=distances.get)


def check(order, die, pins):
    faults = []
    for edge, names in order.items():
        # south and north edges run west to east, west and east edges south to north
        axis = 0 if edge in ("south", "north") else 1
        previous = None
        for name in names:
            if name not in pins:
                faults.append(f"{name}: not placed in the layout")
                continue
            if edge_of(die, pins[name]) != edge:
                faults.append(f"{name}: on the {edge_of(die, pins[name])} edge, not the {edge}")
                continue
            position = pins[name][axis]
            if previous and position <= previous[1]:
                faults.append(f"{name} at {position} is not past {previous[0]} at {previous[1]}")
            previous = (name, position)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", required=True, help="pin-order file, one edge and pin a line")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    arguments = parser.parse_args()

    try:
        order = read_order(arguments.order)
        die, pins = read_pins(arguments.def_file)
    except Unreadable as error:
        print(f"PIN ORDER CHECK FAIL: {error}")
        return 1

    faults = check(order, die, pins)
    listed = sum(len(names) for names in order.values())
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more")
    if faults:
        print(f"PIN ORDER CHECK FAIL: {len(faults)} faults among {listed} pins")
        return 1
    print(f"PIN ORDER CHECK PASS: {listed} pins in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
