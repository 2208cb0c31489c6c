#!/usr/bin/env python3
"""Joins the flat sessions' clock figures and the power figures into the trunk table and its summary."""

import argparse
import csv
import sys
from pathlib import Path

from check_flat import CORNERS, PARTITIONS, TARGETS, pin_object

UNITS = {"sustained_power": "mW", "idle_power": "mW", "idle_ratio": "share"}


def read_rows(paths):
    rows = []
    for path in paths:
        with path.open(newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                value = row.get("value_ps", row.get("value"))
                rows.append({"corner": row["corner"], "quantity": row["quantity"], "object": row["object"],
                             "value": value, "unit": UNITS.get(row["quantity"], "ps"), "sinks": row["sinks"]})
    return rows


def summary(rows):
    value = {(row["corner"], row["quantity"], row["object"]): row["value"] for row in rows}

    def figure(*key):
        return value.get(key, "missing")

    lines = ["clk_fab arrival from the block pin (ps, early / late)", ""]
    head = f"{'column':<8}" + "".join(f"{name + ' ' + corner.upper():>22}" for corner in CORNERS
                                       for name in ("port gate", "bank gate", "partition pin"))
    lines += [head, "-" * len(head)]
    for column in range(8):
        cells = []
        for corner in CORNERS:
            for kind in ("u_gate_port", "u_gate_bank", "u_port"):
                pin = pin_object(f"{kind}{column}")
                cells.append(f"{figure(corner, 'arrival_early', pin)} / {figure(corner, 'arrival_late', pin)}")
        lines.append(f"{column:<8}" + "".join(f"{cell:>22}" for cell in cells))

    lines += ["", "clock insertion and skew (ps)", ""]
    head = f"{'clock':<22}{'quantity':<12}" + "".join(f"{corner.upper():>10}" for corner in CORNERS) + f"{'target':>10}"
    lines += [head, "-" * len(head)]
    for quantity, label in (("clk_fab_insertion", "insertion"), ("clk_fab_skew", "skew")):
        target = f"{TARGETS[quantity][0]:g}"
        lines.append(f"{'clk_fab, whole block':<22}{label:<12}"
                     + "".join(f"{figure(corner, quantity, 'block'):>10}" for corner in CORNERS) + f"{target:>10}")
    for partition in PARTITIONS:
        for quantity, label in (("clk_core_insertion", "insertion"), ("clk_core_skew", "skew")):
            target = f"{TARGETS[quantity][0]:g}"
            lines.append(f"{'clk_core, ' + partition:<22}{label:<12}"
                         + "".join(f"{figure(corner, quantity, partition):>10}" for corner in CORNERS)
                         + f"{target:>10}")

    lines += ["", "standard-cell power, SRAMs excluded", ""]
    lines.append(f"sustained window   {figure('power', 'sustained_power', 'standard_cells')} mW")
    lines.append(f"idle window        {figure('power', 'idle_power', 'standard_cells')} mW")
    lines.append(f"idle ratio         {figure('power', 'idle_ratio', 'standard_cells')} "
                 f"(target {TARGETS['idle_ratio'][0]:g})")
    sinks = {(row["corner"], row["quantity"]): row["sinks"] for row in rows if row["object"] == "block"}
    lines += ["", "clk_fab sinks (flop and SRAM clock pins): "
              + ", ".join(f"{sinks.get((corner, 'clk_fab_insertion'), 'missing')} at {corner.upper()}"
                          for corner in CORNERS)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="trunk table (CSV)")
    parser.add_argument("--summary", type=Path, required=True, help="readable summary")
    parser.add_argument("inputs", type=Path, nargs="+", help="tab-separated figures of the sessions")
    args = parser.parse_args()
    rows = read_rows(args.inputs)
    with args.out.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["corner", "quantity", "object", "value", "unit", "sinks"])
        writer.writeheader()
        writer.writerows(rows)
    args.summary.write_text(summary(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
