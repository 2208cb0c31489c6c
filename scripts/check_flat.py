#!/usr/bin/env python3
"""Fails unless flat timing, the trunk report and the idle power ratio meet the block's targets."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
MODES = {
    "func": ["clk_fab"] + [f"clk_core{core}" for core in range(8)],
    "shift": ["clk_scan"] + [f"clk_scan_core{core}_mux" for core in range(8)],
}
PARTITIONS = [f"u_port{index}" for index in range(8)]
CLOCK_PINS = [f"{kind}{column}" for column in range(8) for kind in ("u_gate_port", "u_gate_bank", "u_port")]

# targets in ps, or as a share for the power ratio, and the corners each one is judged at
TARGETS = {
    "clk_fab_insertion": (595.0, ("ss",)),
    "clk_fab_skew": (100.0, CORNERS),
    "clk_core_insertion": (350.0, ("ss",)),
    "clk_core_skew": (80.0, CORNERS),
    "idle_ratio": (0.15, ("power",)),
}

SLACK_LINE = re.compile(
    r"^(setup|hold)\s+(\S+)\s+wns_ps\s+(-?[\d.]+)\s+tns_ps\s+(-?[\d.]+)\s+endpoints\s+(\d+)$")


def pin_object(pin):
    if pin.startswith("u_port"):
        return f"{pin}/clk_fab"
    return f"{pin}/u_cell/CLK"


def read_slack(path, mode, faults):
    """Rows of one session's slack report; every line must parse and every clock must have both sides."""
    rows = {}
    if not path.is_file():
        faults.append(f"{path}: missing")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = SLACK_LINE.match(line.strip())
        if not match:
            faults.append(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        side, group, wns, tns, endpoints = match.groups()
        rows[(side, group)] = (float(wns), float(tns), int(endpoints))
    for clock in MODES[mode]:
        for side in ("setup", "hold"):
            if (side, clock) not in rows:
                faults.append(f"{path}: no {side} line for {clock}")
    return rows


def read_table(path, faults):
    """The trunk table as {(corner, quantity, object): (value, sinks)}."""
    table = {}
    if not path.is_file():
        faults.append(f"{path}: missing")
        return table
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["corner", "quantity", "object", "value", "unit", "sinks"]
        if reader.fieldnames != expected:
            faults.append(f"{path}: columns {reader.fieldnames}, expected {expected}")
            return table
        for number, row in enumerate(reader, 2):
            try:
                value = float(row["value"])
                sinks = int(row["sinks"])
            except (TypeError, ValueError):
                faults.append(f"{path}:{number}: unparsed row {row}")
                continue
            if not math.isfinite(value):
                faults.append(f"{path}:{number}: value {row['value']}")
                continue
            key = (row["corner"], row["quantity"], row["object"])
            if key in table:
                faults.append(f"{path}:{number}: repeated row {key}")
            table[key] = (value, sinks)
    return table


def expected_rows():
    for corner in CORNERS:
        for pin in CLOCK_PINS:
            for quantity in ("arrival_early", "arrival_late"):
                yield corner, quantity, pin_object(pin)
        for quantity in ("clk_fab_insertion", "clk_fab_skew"):
            yield corner, quantity, "block"
        for partition in PARTITIONS:
            for quantity in ("clk_core_insertion", "clk_core_skew"):
                yield corner, quantity, partition
    for quantity in ("sustained_power", "idle_power", "idle_ratio"):
        yield "power", quantity, "standard_cells"


def check(flat_dir, table_path):
    faults = []
    misses = []
    for corner in CORNERS:
        for mode in MODES:
            path = flat_dir / f"{corner}_{mode}_slack.rpt"
            for (side, group), (wns, tns, endpoints) in sorted(read_slack(path, mode, faults).items()):
                if endpoints == 0:
                    faults.append(f"{path}: {side} {group} has no endpoints")
                if wns < 0:
                    misses.append(f"{corner} {mode} {side} {group}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")

    table = read_table(table_path, faults)
    for key in expected_rows():
        if key not in table:
            faults.append(f"{table_path}: no row {','.join(key)}")
            continue
        value, sinks = table[key]
        if sinks <= 0:
            faults.append(f"{table_path}: row {','.join(key)} counts no sinks")
        corner, quantity, name = key
        if quantity in TARGETS:
            limit, corners = TARGETS[quantity]
            if corner in corners and value > limit:
                misses.append(f"{corner} {quantity} {name}: {value:g} over {limit:g}")
    if ("power", "idle_power", "standard_cells") in table and ("power", "sustained_power", "standard_cells") in table:
        idle = table[("power", "idle_power", "standard_cells")][0]
        sustained = table[("power", "sustained_power", "standard_cells")][0]
        ratio = table.get(("power", "idle_ratio", "standard_cells"), (None,))[0]
        if sustained <= 0 or idle < 0:
            faults.append(f"{table_path}: power figures {idle} and {sustained}")
        elif ratio is not None and abs(ratio - idle / sustained) > 1e-3:
            faults.append(f"{table_path}: idle_ratio {ratio} is not idle over sustained ({idle / sustained:.4f})")
    return faults, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions' slack reports")
    parser.add_argument("--table", type=Path, required=True, help="trunk table (CSV)")
    args = parser.parse_args()
    faults, misses = check(args.flat, args.table)
    for fault in faults:
        print(f"FAULT {fault}")
    for miss in misses:
        print(f"MISS {miss}")
    if faults or misses:
        print(f"FLAT CHECK FAIL: {len(faults)} faults, {len(misses)} misses")
        return 1
    print("FLAT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
