"""Port windows of the Liberty timing abstracts, by port group.

Reads the abstracts that make handoff writes and prints, for each group of
ports, the range of setup and hold constraints at the slow and fast corners
and of clock to output at a 20 fF load, as the integration notes give them.

    python3 scripts/abstract_windows.py build/handoff/lib
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = [
    ("smp_*", ["smp_*"], "input"),
    ("tmg_*", ["tmg_*"], "input"),
    ("s_axi_* inputs", ["s_axi_*"], "input"),
    ("core_rst_n, cfg_rst_n", ["core_rst_n", "cfg_rst_n"], "input"),
    ("fb_*", ["fb_*"], "output"),
    ("s_axi_* outputs, cfg_irq", ["s_axi_*", "cfg_irq"], "output"),
]
LOAD_PF = 0.020


def pins(text):
    """Yield (name, body) for every pin group of the cell."""
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        yield match.group(1), text[start:index]


def interpolate(index, values, x):
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1]:
            t = (x - index[i]) / (index[i + 1] - index[i])
            return values[i] + t * (values[i + 1] - values[i])
    raise ValueError(f"load {x} outside the table {index}")


def arcs(body):
    """(timing_type, [values]) for every timing group of a pin; tables over
    the output load are read at 20 fF."""
    found = []
    for timing in re.split(r"\n      timing\(\) \{", body)[1:]:
        kind = re.search(r"timing_type : (\w+);", timing)
        kind = kind.group(1) if kind else "combinational"
        values = []
        for table in re.finditer(r'(\w+)\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);', timing):
            name, template, index, row = table.groups()
            if "transition" in name:
                continue
            row = [float(v) for v in row.split(",")]
            if template == "scalar":
                values.append(row[0])
            else:
                values.append(interpolate([float(v) for v in index.split(",")], row, LOAD_PF))
        if not values:
            sys.exit(f"a timing group without a table: {timing[:200]}")
        found.append((kind, values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib_dir", type=Path)
    args = parser.parse_args()
    figures = {}
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        path = args.lib_dir / f"dordogne_bge_{corner}.lib"
        text = path.read_text()
        count = 0
        for name, body in pins(text):
            direction = re.search(r"direction : (\w+);", body).group(1)
            for label, patterns, kind in GROUPS:
                if kind != direction or not any(fnmatch.fnmatch(name, p) for p in patterns):
                    continue
                for timing_type, values in arcs(body):
                    if timing_type.startswith("setup"):
                        key = "setup"
                    elif timing_type.startswith("hold"):
                        key = "hold"
                    elif timing_type in ("rising_edge", "falling_edge"):
                        key = "output"
                    else:
                        continue
                    figures.setdefault((label, corner, key), []).extend(values)
                    count += 1
                break
        if not count:
            sys.exit(f"no port arcs read from {path}")
    columns = [("setup", "slow_1p08V_125C"), ("hold", "slow_1p08V_125C"), ("setup", "fast_1p32V_m40C"),
               ("hold", "fast_1p32V_m40C"), ("output", "slow_1p08V_125C"), ("output", "fast_1p32V_m40C")]
    print("ports\t" + "\t".join(f"{key} {corner.split('_')[0]}" for key, corner in columns))
    for label, _, kind in GROUPS:
        cells = []
        for key, corner in columns:
            values = figures.get((label, corner, key))
            if kind == "input" and key == "output" or kind == "output" and key != "output":
                cells.append("")
                continue
            if not values:
                sys.exit(f"no {key} arcs for {label} at {corner}")
            cells.append(f"{min(values):.2f} to {max(values):.2f}")
        print(label + "\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
