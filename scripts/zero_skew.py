#!/usr/bin/env python3
"""Tapping points of a buffered clock trunk by exact zero-skew merging under the Elmore delay.

The method is R.-S. Tsay, "An exact zero-skew clock routing algorithm", IEEE Transactions on
Computer-Aided Design 12(2), 1993: two subtrees of zero skew are joined at the one point of the wire
between their roots where the delays to both sides are equal, and the wire to the faster side is
lengthened when that point falls outside the wire. Here every merged node is driven by a buffer, so
the next level sees the buffer's input capacitance and its delay added to the subtree's.
"""

import argparse
import json
import math
import sys


def merge(a, b, r, c):
    """Tap of two balanced subtrees; returns the tap, the wire to each side and the joined delay."""
    length = abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])
    if length == 0:
        share, wire_a, wire_b = 0.0, 0.0, 0.0
    else:
        share = (b["t"] - a["t"] + r * length * (b["cap"] + c * length / 2)) / (r * length * (c * length + a["cap"] + b["cap"]))
        wire_a, wire_b = share * length, (1 - share) * length
    # elongation when the tap would lie beyond one root
    if share < 0 or (length == 0 and a["t"] > b["t"]):
        share, wire_a = 0.0, 0.0
        wire_b = detour(a["t"] - b["t"], b["cap"], r, c)
    elif share > 1 or (length == 0 and b["t"] > a["t"]):
        share, wire_b = 1.0, 0.0
        wire_a = detour(b["t"] - a["t"], a["cap"], r, c)
    x = a["x"] + share * (b["x"] - a["x"])
    y = a["y"] + share * (b["y"] - a["y"])
    delay = a["t"] + r * wire_a * (c * wire_a / 2 + a["cap"])
    cap = a["cap"] + b["cap"] + c * (wire_a + wire_b)
    return {"x": x, "y": y, "t": delay, "cap": cap, "wire": [wire_a, wire_b], "share": share}


def detour(excess, cap, r, c):
    """Wire length whose Elmore delay into cap equals excess."""
    if c == 0:
        return excess / (r * cap)
    return (math.sqrt((r * cap) ** 2 + 2 * r * c * excess) - r * cap) / (r * c)


def build(leaves, r, c, buffer_cap, buffer_delay):
    """Merge neighbours level by level; every tap gets a buffer that drives the wires below it."""
    level, taps, depth = leaves, [], 0
    while len(level) > 1:
        if len(level) % 2:
            raise ValueError(f"level {depth} has {len(level)} nodes, not an even number")
        depth += 1
        merged = []
        for index in range(0, len(level), 2):
            a, b = level[index], level[index + 1]
            node = merge(a, b, r, c)
            node.update(name=f"{depth}_{index // 2}", level=depth, children=[a["name"], b["name"]])
            taps.append(dict(node))
            merged.append({"name": node["name"], "x": node["x"], "y": node["y"],
                           "t": node["t"] + buffer_delay, "cap": buffer_cap})
        level = merged
    return taps


def elmore_check(leaves, taps, r, c, buffer_cap, buffer_delay):
    """Delay from the root tap to every leaf, each buffered stage added; all must be equal."""
    by_name = {tap["name"]: tap for tap in taps}
    leaf_names = {leaf["name"]: leaf for leaf in leaves}

    def down(name):
        if name in leaf_names:
            return [leaf_names[name]["t"]]
        tap = by_name[name]
        times = []
        for child, wire in zip(tap["children"], tap["wire"]):
            below = down(child)
            if child in leaf_names:
                child_cap = leaf_names[child]["cap"]
            else:
                child_cap = buffer_cap
                below = [time + buffer_delay for time in below]
            times += [time + r * wire * (c * wire / 2 + child_cap) for time in below]
        return times

    root = max(taps, key=lambda tap: tap["level"])
    return down(root["name"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--leaves", required=True, help="JSON list of {name, x, y, t, cap}, in trunk order (um, ps, fF)")
    parser.add_argument("--r", type=float, required=True, help="wire resistance, kohm per um")
    parser.add_argument("--c", type=float, required=True, help="wire capacitance, fF per um")
    parser.add_argument("--buffer-cap", type=float, required=True, help="input capacitance of a trunk buffer, fF")
    parser.add_argument("--buffer-delay", type=float, required=True, help="delay of a trunk buffer, ps")
    args = parser.parse_args()

    leaves = json.loads(args.leaves)
    try:
        taps = build(leaves, args.r, args.c, args.buffer_cap, args.buffer_delay)
    except ValueError as error:
        print(error, file=sys.stderr)
        return 1
    times = elmore_check(leaves, taps, args.r, args.c, args.buffer_cap, args.buffer_delay)
    if max(times) - min(times) > 1e-6:
        print(f"skew {max(times) - min(times):.6f} ps after merging", file=sys.stderr)
        return 1
    for tap in taps:
        print(f"tap {tap['name']} {tap['level']} {tap['x']:.4f} {tap['y']:.4f} {tap['children'][0]} {tap['children'][1]} "
              f"{tap['wire'][0]:.3f} {tap['wire'][1]:.3f} {tap['t']:.3f}")
    print(f"root_delay {max(times):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
