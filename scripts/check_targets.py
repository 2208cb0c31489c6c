#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT_PERCENT = 35.0
ASPECT_TARGET = 6.0
ASPECT_TOLERANCE = 0.5


class Unreadable(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable(f"{path} has no units, die area or component section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path} lists {section.group(1)} components but {len(masters)} were read")
    return x1 - x0, y1 - y0, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--outline", action="store_true", help="also hold the die to about 6:1, long side south")
    arguments = parser.parse_args()

    try:
        width, height, masters = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"FAIL unreadable: {error}")
        return 1

    # physical-only cells carry no flavour that counts
    cells = [m for m in masters if m.endswith(("_R", "_L", "_SL")) and not m.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp"))]
    if not cells:
        print("FAIL no standard cells found")
        return 1
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    percent = 100.0 * slvt / len(cells)
    failed = False
    verdict = "PASS" if percent <= SLVT_LIMIT_PERCENT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} SLVT {slvt} of {len(cells)} cells, {percent:.1f}% (at most {SLVT_LIMIT_PERCENT:.0f}%)")

    if arguments.outline:
        aspect = width / height
        good = width > height and abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'} outline {width:.3f} x {height:.3f} um, {aspect:.2f}:1 with the long side south")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
