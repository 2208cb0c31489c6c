#!/usr/bin/env python3
"""Switching activity of every RTL bit in the workload run's sustained and idle windows, from its VCD."""

import argparse
import re
import sys
from pathlib import Path

STEPS = 16
WINDOW_START_GRANTS = 2
WINDOW_END_GRANTS = STEPS - 1


UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(handle, scope):
    """Maps each VCD code under the scope to its signals, as (name, width, msb, lsb), and gives ns per time step."""
    codes = {}
    path = []
    timescale = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
            if not match:
                raise SystemExit(f"unparsed timescale: {line.strip()}")
            timescale = int(match.group(1)) * UNITS_NS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            dotted = ".".join(path)
            if dotted == scope or dotted.startswith(scope + "."):
                relative = dotted[len(scope) + 1:]
                full = f"{relative}.{name}" if relative else name
                codes.setdefault(code, []).append((full, width, msb, lsb))
        elif words[0] == "$enddefinitions":
            if timescale is None or not codes:
                raise SystemExit(f"VCD header has no timescale or no signal under {scope}")
            return codes, timescale
    raise SystemExit("VCD header has no $enddefinitions")


def changes(handle):
    """(time, code, value) for every change after the header, value as an integer with x and z read as 0."""
    time = 0
    for line in handle:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
        elif head in "01xzXZ":
            yield time, line[1:].strip(), 1 if head == "1" else 0
        elif head in "bB":
            bits, code = line[1:].split()
            yield time, code, int(bits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2)


def bit_names(name, width, msb, lsb):
    if width == 1 and msb == lsb == 0:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)][::-1]


def sustained_window(vcd, scope):
    """Start and end of the sustained window, as the testbench sets them, from the cores' credit ports."""
    with vcd.open() as handle:
        codes, timescale = read_header(handle, scope)
        credit = {}
        for code, signals in codes.items():
            for name, *_ in signals:
                match = re.fullmatch(r"core(\d)_credit", name)
                if match:
                    credit[code] = int(match.group(1))
        if len(credit) != 8:
            raise SystemExit(f"found {len(credit)} core credit ports in the VCD, expected 8")
        count = [0] * 8
        last = {}
        start = end = None
        for time, code, value in changes(handle):
            if code not in credit:
                continue
            core = credit[code]
            if code in last and value != last[code]:
                count[core] += 1
            last[code] = value
            if start is None and min(count) >= WINDOW_START_GRANTS:
                start = time
            if end is None and max(count) >= WINDOW_END_GRANTS:
                end = time
                break
    if start is None or end is None:
        raise SystemExit("the credit ports never reached the sustained window's grants")
    return start * timescale, end * timescale


def log_figures(log):
    figures = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("idle_start_ns", "idle_end_ns", "bank_cycles_per_row"):
        if name not in figures:
            raise SystemExit(f"{log} gives no FIGURE {name}")
    cycles = re.search(r"over (\d+) cycles", log.read_text())
    if not cycles:
        raise SystemExit(f"{log} gives no cycle count of the sustained window")
    figures["sustained_cycles"] = float(cycles.group(1))
    return figures


def activities(vcd, scope, windows):
    """Per window and bit: toggles and the time spent high, in VCD time steps."""
    with vcd.open() as handle:
        codes, timescale = read_header(handle, scope)
        bounds = [(int(round(start / timescale)), int(round(end / timescale))) for start, end in windows]
        value = {code: 0 for code in codes}
        toggles = [{code: {} for code in codes} for _ in windows]
        high = [{code: {} for code in codes} for _ in windows]
        rose = [{code: {} for code in codes} for _ in windows]
        opened = [False] * len(windows)
        closed = [False] * len(windows)

        def open_window(index, start):
            for code, current in value.items():
                bits = current
                while bits:
                    low = bits & -bits
                    rose[index][code][low.bit_length() - 1] = start
                    bits ^= low
            opened[index] = True

        def close_window(index, end):
            for code, current in value.items():
                bits = current
                while bits:
                    low = bits & -bits
                    bit = low.bit_length() - 1
                    high[index][code][bit] = high[index][code].get(bit, 0) + end - rose[index][code][bit]
                    bits ^= low
            closed[index] = True

        for time, code, new in changes(handle):
            for index, (start, end) in enumerate(bounds):
                if not opened[index] and time > start:
                    open_window(index, start)
                if opened[index] and not closed[index] and time >= end:
                    close_window(index, end)
            if code not in value:
                continue
            old = value[code]
            diff = old ^ new
            if diff:
                for index, (start, end) in enumerate(bounds):
                    if not opened[index] or closed[index] or time <= start:
                        continue
                    counts = toggles[index][code]
                    times = high[index][code]
                    starts = rose[index][code]
                    bits = diff
                    while bits:
                        low = bits & -bits
                        bit = low.bit_length() - 1
                        counts[bit] = counts.get(bit, 0) + 1
                        if new & low:
                            starts[bit] = time
                        else:
                            times[bit] = times.get(bit, 0) + time - starts[bit]
                        bits ^= low
            value[code] = new
        for index, (start, end) in enumerate(bounds):
            if not opened[index]:
                open_window(index, start)
            if not closed[index]:
                close_window(index, end)
    return codes, toggles, high, bounds, timescale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--scope", default="hxu_power.tb.dut", help="the design's scope in the VCD")
    parser.add_argument("--out", type=Path, required=True, help="folder for windows.tsv and WINDOW_activity.tsv")
    args = parser.parse_args()

    figures = log_figures(args.log)
    start, end = sustained_window(args.vcd, args.scope)
    cycles = end - start
    if abs(cycles - figures["sustained_cycles"]) > 2:
        raise SystemExit(f"sustained window from the credit ports is {cycles:.1f} ns, "
                         f"the testbench counted {figures['sustained_cycles']:.0f} cycles")
    windows = {"sustained": (start, end), "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}

    codes, toggles, high, bounds, timescale = activities(args.vcd, args.scope, list(windows.values()))
    args.out.mkdir(parents=True, exist_ok=True)
    with (args.out / "windows.tsv").open("w") as handle:
        handle.write("window\tstart_ns\tend_ns\n")
        for name, (first, last) in windows.items():
            handle.write(f"{name}\t{first:.3f}\t{last:.3f}\n")
    for index, name in enumerate(windows):
        length = bounds[index][1] - bounds[index][0]
        length_ns = length * timescale
        lines = 0
        with (args.out / f"{name}_activity.tsv").open("w") as handle:
            handle.write("bit\ttoggles_per_ns\tduty\n")
            for code, signals in codes.items():
                counts = toggles[index][code]
                times = high[index][code]
                for signal, width, msb, lsb in signals:
                    # synthesis joins the last unpacked dimension with the packed one (read_slot_q[n][s][b] is
                    # read_slot_q[n][8s+b] in the netlist), so such bits are written under both names
                    joined = re.fullmatch(r"(.*\[\d+\])\[(\d+)\]", signal)
                    for bit, label in enumerate(bit_names(signal, width, msb, lsb)):
                        figures = f"{counts.get(bit, 0) / length_ns:.6g}\t{times.get(bit, 0) / length:.6g}"
                        handle.write(f"{label}\t{figures}\n")
                        if joined and width > 1:
                            handle.write(f"{joined.group(1)}[{int(joined.group(2)) * width + bit}]\t{figures}\n")
                        lines += 1
        print(f"{name}: {windows[name][0]:.1f} to {windows[name][1]:.1f} ns, {lines} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
