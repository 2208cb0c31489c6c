#!/usr/bin/env python3
"""Write LVT and SLVT cells as wrappers of the kit's RVT models, which are the only ones it ships."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    count = 0
    for path in args.models:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            cell, ports, body = match.group(1), match.group(2), match.group(3)
            pins = [pin.strip() for pin in ports.split(",")]
            directions = [f"  {direction} {names.strip()};" for direction, names in DIRECTION.findall(body)]
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            for flavour in ("L", "SL"):
                lines += [f"module {cell}_ASAP7_75t_{flavour} ({', '.join(pins)});", *directions,
                          f"  {cell}_ASAP7_75t_R rvt ({connections});", "endmodule", ""]
                count += 1
    if not count:
        sys.exit("vt cells: no RVT cell models found")
    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
