#!/usr/bin/env python3
"""Compares a Liberty timing abstract of dordogne_bge with the flat timing of the routed block at the ports."""

import argparse
import bisect
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_TIMING = ROOT / "scripts/port_timing.tcl"
CELL = "dordogne_bge"

# Setup and hold arcs and the insertion are scalars that the writer takes
# from the same timer, so they agree to rounding. A clock-to-output arc lumps
# the output net's capacitance with the load, where the flat timing sees the
# wire's resistance too, hence the wider bound (12 ps seen on route-4).
TOLERANCE_NS = {"setup": 0.010, "hold": 0.010, "output": 0.020, "insertion": 0.010}
BROKEN_SHIFT_NS = 0.100

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Liberty reader, enough for what write_timing_model writes

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            if "\n" in token and not token.startswith("/*"):
                yield "\n"
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(stream) and stream[position] == "\n":
            position += 1

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        skip_newlines()
        if stream[position] == ":":
            position += 1
            skip_newlines()
            value = stream[position]
            position += 1
            # A simple attribute ends at ';' or, as the timer writes area, at the line's end
            if position < len(stream) and stream[position] in (";", "\n"):
                position += 1
            parent.attributes[name] = value
            return
        if stream[position] != "(":
            raise ValueError(f"unexpected {stream[position]!r} after {name!r}")
        position += 1
        args = []
        while stream[position] != ")":
            if stream[position] not in (",", "\n"):
                args.append(stream[position])
            position += 1
        position += 1
        skip_newlines()
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, args)
            while True:
                skip_newlines()
                if stream[position] == "}":
                    position += 1
                    break
                statement(group)
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    skip_newlines()
    while position < len(stream):
        statement(root)
        skip_newlines()
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def table_at(table, load):
    """Value of a one-axis table at a load, linear between points and beyond the ends."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def abstract_figures(library, load):
    """Port figures as the abstract gives them: setup, hold and clock-to-output per port and edge, insertion per clock."""
    cells = library.find("library")[0].find("cell", CELL)
    if not cells:
        stop(f"the abstract has no cell {CELL}")
    cell = cells[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))

    figures = {}
    clocks = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = timing.find(f"{edge}_constraint")
                    if table:
                        value = table_at(table[0], load)
                        key = (check, name, edge)
                        figures[key] = max(figures.get(key, value), value)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    table = timing.find(f"cell_{edge}")
                    if table:
                        value = table_at(table[0], load)
                        key = ("output", name, edge)
                        figures[key] = max(figures.get(key, value), value)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind[:3]
                value = table_at(timing.find("cell_rise")[0], load)
                clocks[(name, side)] = value
            else:
                fail(f"{name}: arc of type {kind}, which the comparison does not cover")
    return figures, clocks, pins


def write_wrapper(pins, library, path, top):
    """A top with the block's ports, so that the abstract is timed as the chip will time it."""
    widths = {}
    for kind in library.find("library")[0].find("type"):
        widths[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
    ports = {}
    for pin in pins:
        name = pin.args[0]
        base = name.split("[")[0]
        ports[base] = pin.attributes["direction"]
    lines = [f"module {top} ({', '.join(sorted(ports))});"]
    for base, direction in sorted(ports.items()):
        bits = f"[{widths[base][0]}:{widths[base][1]}] " if base in widths else ""
        lines.append(f"  {direction} {bits}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(ports))
    lines.append(f"  {CELL} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        kind, name, edge, value = line.split("\t")
        figures[(kind, name, edge)] = float(value)
    return figures


def run_timer(timer, environment, log, timeout):
    started = time.monotonic()
    command = [shutil.which(timer) or stop(f"{timer} is not on PATH"),
               "-exit", "-no_init", "-threads", "2", str(PORT_TIMING)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                env={**os.environ, **environment})
    except subprocess.TimeoutExpired as expired:
        log.write_text(f"{expired.stdout or ''}\n{expired.stderr or ''}")
        stop(f"{timer} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        stop(f"{timer} failed on {PORT_TIMING.name}, see {log}")
    return time.monotonic() - started


def break_liberty(source, target, flat):
    """Copy of the abstract with the setup arc of the tightest input made 100 ps optimistic."""
    setups = [(slack, name) for (kind, name, edge), slack in flat.items() if kind == "setup"]
    _, victim = min(setups)
    text = source.read_text()
    start = text.find(f'pin("{victim}")')
    setup = text.find("timing_type : setup_rising;", start)
    end = text.find("\n      }\n", setup)
    if start < 0 or setup < 0:
        stop(f"could not find the setup arc of {victim}")

    def shifted(match):
        return f'values("{float(match.group(1)) - BROKEN_SHIFT_NS:.5f}")'

    block, count = re.subn(r'values\("([-0-9.]+)"\)', shifted, text[setup:end])
    if count == 0:
        stop(f"could not rewrite the setup arc of {victim}")
    target.write_text(text[:setup] + block + text[end:])
    print(f"Broken copy: setup of {victim} lowered by {BROKEN_SHIFT_NS * 1000:.0f} ps ({count} values)", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", type=Path, required=True, help="abstract to check")
    parser.add_argument("--odb", type=Path, required=True, help="routed database it was written from")
    parser.add_argument("--spef", type=Path, required=True, help="sign-off extraction at the same corner")
    parser.add_argument("--sdc", type=Path, required=True, help="SDC the abstract was written with")
    parser.add_argument("--libs", nargs="+", type=Path, required=True, help="cell and SRAM Liberty at that corner")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--load-pf", type=float, default=0.020, help="output load of the SDC, in pF")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="check a copy of the abstract with one setup arc 100 ps too small")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each timer run")
    args = parser.parse_args()

    for path in [args.liberty, args.odb, args.spef, args.sdc, PORT_TIMING, *args.libs]:
        if not path.is_file():
            stop(f"missing {path}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Flat timing at the ports
    flat_path = work / "flat.tsv"
    flat_path.unlink(missing_ok=True)
    common = {"BGE_ROOT": str(ROOT), "HANDOFF_SDC": str(args.sdc.resolve())}
    seconds = run_timer("openroad", {**common, "PORT_TIMING_SOURCE": "flat", "PORT_TIMING_OUT": str(flat_path),
                         "HANDOFF_LIBS": " ".join(str(lib.resolve()) for lib in args.libs),
                         "HANDOFF_ODB": str(args.odb.resolve()), "HANDOFF_SPEF": str(args.spef.resolve())},
                        work / "flat.log", args.timeout)
    flat = read_figures(flat_path)
    print(f"Flat timing: {len(flat)} figures from {args.odb.name} and {args.spef.name} ({seconds:.0f} s)", flush=True)

    liberty = args.liberty.resolve()
    if args.broken:
        broken = work / f"{liberty.stem}_broken.lib"
        break_liberty(liberty, broken, flat)
        liberty = broken

    try:
        library = parse_liberty(liberty.read_text())
    except (ValueError, IndexError) as error:
        stop(f"{liberty} could not be read: {error}")
    stated, clocks, pins = abstract_figures(library, args.load_pf)

    # The abstract in a top of its own
    wrapper = work / "abstract_top.v"
    write_wrapper(pins, library, wrapper, "abstract_top")
    model_path = work / "abstract.tsv"
    model_path.unlink(missing_ok=True)
    # OpenSTA alone, since openroad wants a technology before it links a netlist
    seconds = run_timer("sta", {**common, "PORT_TIMING_SOURCE": "abstract", "PORT_TIMING_OUT": str(model_path),
                         "PORT_TIMING_LIBERTY": str(liberty), "PORT_TIMING_WRAPPER": str(wrapper),
                         "PORT_TIMING_TOP": "abstract_top"},
                        work / "abstract.log", args.timeout)
    model = read_figures(model_path)
    print(f"Abstract timing: {len(model)} figures from {liberty.name} ({seconds:.0f} s)", flush=True)

    # Slack at each port, flat against the abstract
    insertion = {(name, edge): value for (kind, name, edge), value in flat.items() if kind == "insertion"}
    flat = {key: value for key, value in flat.items() if key[0] != "insertion"}
    worst = {}
    for key in sorted(set(flat) | set(model)):
        kind, name, edge = key
        if key not in model:
            fail(f"{kind} {name} {edge}: {flat[key]:+.3f} ns flat, no arc in the abstract")
            continue
        if key not in flat:
            fail(f"{kind} {name} {edge}: {model[key]:+.3f} ns from the abstract, no path in the flat timing")
            continue
        difference = model[key] - flat[key]
        if abs(difference) > TOLERANCE_NS[kind]:
            fail(f"{kind} {name} {edge}: slack {model[key]:+.3f} ns from the abstract, {flat[key]:+.3f} ns flat")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name, edge)

    # Arcs in the file that the timer did not use
    for key in sorted(set(stated) - set(model)):
        fail(f"{key[0]} arc of {key[1]} {key[2]} in the abstract was not timed in the wrapper")

    # Clock insertion
    for (clock, side), value in sorted(insertion.items()):
        stated_value = clocks.get((clock, side))
        if stated_value is None:
            fail(f"insertion of {clock} ({side}): {value:.3f} ns flat, none in the abstract")
            continue
        difference = stated_value - value
        if abs(difference) > TOLERANCE_NS["insertion"]:
            fail(f"insertion of {clock} ({side}): {stated_value:.3f} ns in the abstract, {value:.3f} ns flat")
        if "insertion" not in worst or abs(difference) > abs(worst["insertion"][0]):
            worst["insertion"] = (difference, clock, side)

    print()
    print(f"{'figure':10} {'compared':>9} {'tolerance':>10} {'worst difference':>17}  at")
    for kind in ("setup", "hold", "output", "insertion"):
        count = len(insertion) if kind == "insertion" else sum(1 for key in flat if key[0] == kind)
        if kind not in worst:
            fail(f"no {kind} figure was compared")
            continue
        difference, name, edge = worst[kind]
        print(f"{kind:10} {count:9d} {TOLERANCE_NS[kind] * 1000:8.0f} ps {difference * 1000:+14.1f} ps  {name} {edge}")

    if failures:
        print(f"\nFAIL: {len(failures)} differences beyond tolerance or missing arcs")
        sys.exit(1)
    print("\nPASS: the abstract agrees with the flat timing at every port")


if __name__ == "__main__":
    main()
