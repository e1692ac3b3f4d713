#!/usr/bin/env python3
"""Checks the LEF abstract of dordogne_bge against the pin plan and opens its obstructions around the pins."""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

# Pin plan of the floorplan: edge and layer by port name
PLAN = [
    (["smp_*"], "west", "Metal3"),
    (["fb_*"], "east", "Metal3"),
    (["tmg_*", "core_rst_n", "cfg_rst_n", "s_axi_*", "cfg_irq", "core_clk", "cfg_clk", "scan_clk"], "north", "Metal2"),
    (["scan_in*", "scan_out*", "scan_en", "test_mode"], "south", "Metal2"),
]
SUPPLY_LAYER = "TopMetal1"
BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = ["TopMetal2"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches


def read_macro(lines):
    """Pins as {name: (use, [(layer, rect)])}, obstruction layers, size, and where OBS starts and ends."""
    pins = {}
    obstructions = {}
    size = None
    obs_span = None
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif words[0] == "OBS":
            section = "obs"
            obs_span = [number, None]
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            obs_span[1] = number
            section = None
        elif words[0] == "END" and section == "pin" and words[1:] == [pin]:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin][1].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
    return pins, obstructions, size, obs_span


def check_plan(pins, size, tolerance=0.001):
    width, height = size
    placed = 0
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            if not any(layer == SUPPLY_LAYER for layer, _ in shapes):
                fail(f"supply pin {name} has no shape on {SUPPLY_LAYER}")
            continue
        planned = [(edge, layer) for patterns, edge, layer in PLAN if any(fnmatch(name, p) for p in patterns)]
        if not planned:
            fail(f"pin {name} is in no row of the pin plan")
            continue
        edge, planned_layer = planned[0]
        for layer, (x0, y0, x1, y1) in shapes:
            at = {"west": abs(x0) < tolerance, "east": abs(x1 - width) < tolerance,
                  "south": abs(y0) < tolerance, "north": abs(y1 - height) < tolerance}[edge]
            if not at or layer != planned_layer:
                fail(f"pin {name} on {layer} at ({x0}, {y0}, {x1}, {y1}), planned on the {edge} edge on {planned_layer}")
        placed += 1
    return placed


def supply_on_top(lines, pins):
    """The lines without supply pin shapes below the supply layer, and how many shapes went."""
    supplies = {name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}
    kept = []
    dropped = 0
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if pin in supplies and layer not in (None, SUPPLY_LAYER) and words[:1] in (["LAYER"], ["RECT"]):
            dropped += words[:1] == ["RECT"]
            continue
        kept.append(line)
    return kept, dropped


def subtract(box, cuts):
    """Box minus the cuts, as rectangles: horizontal slabs, merged where their openings agree."""
    x_min, y_min, x_max, y_max = box
    cuts = [(max(x0, x_min), max(y0, y_min), min(x1, x_max), min(y1, y_max)) for x0, y0, x1, y1 in cuts]
    cuts = [cut for cut in cuts if cut[0] < cut[2] and cut[1] < cut[3]]
    levels = sorted({y_min, y_max} | {cut[1] for cut in cuts} | {cut[3] for cut in cuts})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        covering = sorted((x0, x1) for x0, y0, x1, y1 in cuts if y0 <= low and y1 >= high)
        spans = []
        start = x_min
        for x0, x1 in covering:
            if x0 > start:
                spans.append((start, x0))
            start = max(start, x1)
        if start < x_max:
            spans.append((start, x_max))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def number(value):
    return f"{round(value, 3):g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract from write_abstract_lef")
    parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF, for the layer pitches")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    pins, obstructions, size, obs_span = read_macro(lines)
    if not size or not pins or not obs_span or obs_span[1] is None:
        print(f"FAIL: {args.lef} has no SIZE, no pins or no OBS section")
        sys.exit(1)
    pitches = read_pitches(args.tech_lef)

    placed = check_plan(pins, size)
    for layer in BLOCKED:
        if layer not in obstructions:
            fail(f"no obstruction on {layer}")
    for layer in FREE:
        if layer in obstructions or any(shape_layer == layer for _, shapes in pins.values() for shape_layer, _ in shapes):
            fail(f"{layer} is not left free")

    # The Metal5 straps end at the die edge in stubs that the timer writes as
    # supply pin shapes. The chip joins the block on TopMetal1 alone, so they
    # go, and the Metal5 obstruction covers them.
    lines, stubs = supply_on_top(lines, pins)
    pins, obstructions, size, obs_span = read_macro(lines)

    # The timer covers each layer whole, pins included, and the chip's router
    # then finds no access to them. Each pin is cut out with one layer pitch around it.
    box = (0.0, 0.0, size[0], size[1])
    body = ["  OBS"]
    cut_count = 0
    for layer in BLOCKED:
        if layer not in obstructions:
            continue
        bloat = pitches.get(layer)
        if bloat is None:
            fail(f"no pitch for {layer} in {args.tech_lef}")
            continue
        cuts = [(x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat)
                for _, shapes in pins.values() for shape_layer, (x0, y0, x1, y1) in shapes if shape_layer == layer]
        cut_count += len(cuts)
        body.append(f"    LAYER {layer} ;")
        for rect in subtract(box, cuts):
            body.append(f"     RECT  {' '.join(number(value) for value in rect)} ;")
    body.append("  END")

    if failures:
        print(f"FAIL: {len(failures)} faults in {args.lef}")
        sys.exit(1)
    start, end = obs_span
    args.out.write_text("\n".join(lines[:start] + body + lines[end + 1:]) + "\n")
    print(f"{args.out}: {placed} signal pins on their planned edges, supplies on {SUPPLY_LAYER}, "
          f"obstructions on {', '.join(BLOCKED)} with {cut_count} pin openings, {', '.join(FREE)} free, "
          f"{stubs} supply stubs below {SUPPLY_LAYER} left out")


if __name__ == "__main__":
    main()
