#!/usr/bin/env python3
"""Finishes a Liberty abstract from write_timing_model for the chip: outline area and supply pins."""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path, help="abstract as written by the timer")
    parser.add_argument("--lef", type=Path, required=True, help="LEF abstract of the block, for its outline")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", args.lef.read_text(), re.M)
    if not size:
        stop(f"{args.lef} has no SIZE")
    area = float(size.group(1)) * float(size.group(2))

    # The timer writes the area of its cells without the closing semicolon; the chip places the outline
    text, count = re.subn(r"^(\s*)area\s*:\s*[\d.]+\s*;?[ \t]*$", lambda match: f"{match.group(1)}area : {area:.3f};",
                          text, count=1, flags=re.M)
    if count != 1:
        stop(f"{args.liberty} has no cell area")

    # Supplies as pg_pin groups, not signal inputs
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not voltage:
        stop(f"{args.liberty} has no nom_voltage")
    maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if use.endswith('power') else '0.0'});\n"
                   for name, use in SUPPLIES.items())
    text = text[:voltage.end()] + "\n" + maps + text[voltage.end():]
    for name, use in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\)\s*\{[^{}]*\}\n', re.M)
        group = lambda match, name=name, use=use: (f"{match.group(1)}pg_pin ({name}) {{\n"
                                                    f"{match.group(1)}  voltage_name : {name};\n"
                                                    f"{match.group(1)}  pg_type : {use};\n"
                                                    f"{match.group(1)}}}\n")
        text, count = pattern.subn(group, text)
        if count != 1:
            stop(f"{args.liberty} has no plain pin {name}")

    args.out.write_text(text)
    print(f"{args.out}: area {area:.3f} um2, {', '.join(SUPPLIES)} as supply pins")


if __name__ == "__main__":
    main()
