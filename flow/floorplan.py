#!/usr/bin/env python3
"""Outline and SRAM places of dordogne_bge, from the synthesized cell area and the SRAM LEFs."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 1.5
CHANNEL_HEIGHT = 150.0
COLUMN_WIDTH = 250.0
# Die margins, whole sites in x and whole rows in y
MARGIN_X = 10.08
MARGIN_Y = 11.34
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# Keep-outs around each SRAM, in um
PIN_EDGE_HALO = 5.0
OTHER_EDGE_HALO = 10.0

# Room needed beside the banks for the lanes' input and output logic
MIN_SIDE_WIDTH = 150.0

BANK_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
STATE_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def snap(value, step, mode="nearest"):
    units = value / step
    if mode == "down":
        units = math.floor(units + 1e-9)
    elif mode == "up":
        units = math.ceil(units - 1e-9)
    else:
        units = round(units)
    return round(units * step, 4)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\"?(\w+)\"?\)\s*\{", text):
            found = re.search(r"\barea\s*:\s*([\d.]+)", text[match.end():match.end() + 4000])
            if found:
                areas.setdefault(match.group(1), float(found.group(1)))
    return areas


def synthesized_cells(stat_path):
    """Cell counts of the whole design, from the hierarchy section of Yosys's stat."""
    text = Path(stat_path).read_text()
    start = text.rfind("=== design hierarchy ===")
    if start < 0:
        start = text.rfind("=== dordogne_bge ===")
    if start < 0:
        sys.exit(f"{stat_path}: no top-level statistics")
    counts = {}
    for line in text[start:].splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"(sg13g2_|RM_IHPSG13_)", fields[2]):
            counts[fields[2]] = counts.get(fields[2], 0) + int(fields[0])
    if not counts:
        sys.exit(f"{stat_path}: no cells found")
    return counts


def macro_view(lef_path, cell):
    text = Path(lef_path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    low, high = height, 0.0
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        for rect in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body):
            y1, y2 = float(rect[1]), float(rect[3])
            low, high = min(low, y1), max(high, y2)
    if high <= 1.0:
        pin_edge = "bottom"
    elif low >= height - 1.0:
        pin_edge = "top"
    else:
        sys.exit(f"{cell}: signal pins are not all on one horizontal edge")
    return {"width": width, "height": height, "pin_edge": pin_edge}


def orientation(pin_edge, facing):
    # R0 keeps the LEF's pin edge, MX mirrors it about the x axis
    if pin_edge == facing:
        return "R0"
    return "MX"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = synthesized_cells(args.stat)
    areas = liberty_areas(args.liberty)
    missing = [cell for cell in counts if cell.startswith("sg13g2_") and cell not in areas]
    if missing:
        sys.exit(f"no Liberty area for {', '.join(missing)}")

    bank = macro_view(Path(args.lef_dir) / f"{BANK_CELL}.lef", BANK_CELL)
    state = macro_view(Path(args.lef_dir) / f"{STATE_CELL}.lef", STATE_CELL)
    if counts.get(BANK_CELL) != 8 or counts.get(STATE_CELL) != 1:
        sys.exit(f"expected 8 banks and 1 state store, found {counts.get(BANK_CELL)} and {counts.get(STATE_CELL)}")

    # Areas
    standard = {cell: count for cell, count in counts.items() if cell.startswith("sg13g2_")}
    buffers = {cell: count for cell, count in standard.items() if re.match(r"sg13g2_buf_\d+$", cell)}
    cell_area = sum(areas[cell] * count for cell, count in standard.items())
    buffer_area = sum(areas[cell] * count for cell, count in buffers.items())
    logic_area = cell_area - buffer_area
    macro_area = 8 * bank["width"] * bank["height"] + state["width"] * state["height"]

    core_area = (logic_area + macro_area) / UTILIZATION
    core_height = math.sqrt(core_area / ASPECT)
    core_width = ASPECT * core_height

    # The macro rows set a floor under the outline
    min_width = 2 * bank["width"] + COLUMN_WIDTH + 2 * MIN_SIDE_WIDTH
    min_height = 4 * bank["height"] + 2 * CHANNEL_HEIGHT + state["height"] + 2 * OTHER_EDGE_HALO + 60.0
    grown = core_width < min_width or core_height < min_height
    core_width = snap(max(core_width, min_width), SITE_WIDTH, "up")
    core_height = snap(max(core_height, min_height), ROW_HEIGHT, "up")

    die_width = round(core_width + 2 * MARGIN_X, 4)
    die_height = round(core_height + 2 * MARGIN_Y, 4)
    x0 = MARGIN_X
    y0 = MARGIN_Y

    # Columns: charge banks west and gain banks east of the central column
    centre_x = x0 + core_width / 2
    charge_x = snap(centre_x - COLUMN_WIDTH / 2 - bank["width"], GRID, "down")
    gain_x = snap(centre_x + COLUMN_WIDTH / 2, GRID, "up")

    # Rows: lane 0 flush south, lane 3 flush north, lanes 1 and 2 across the channels
    row_y = {
        0: y0,
        1: snap(y0 + bank["height"] + CHANNEL_HEIGHT, GRID),
        2: snap(y0 + core_height - 2 * bank["height"] - CHANNEL_HEIGHT, GRID),
        3: snap(y0 + core_height - bank["height"], GRID),
    }
    facing = {0: "top", 1: "bottom", 2: "top", 3: "bottom"}

    macros = []
    for lane in range(4):
        orient = orientation(bank["pin_edge"], facing[lane])
        for kind, x in (("charge", charge_x), ("gain", gain_x)):
            macros.append({
                "instance": f"u_lane{lane}/u_{kind}_bank/u_macro",
                "cell": BANK_CELL,
                "lane": lane,
                "x": x, "y": row_y[lane],
                "width": bank["width"], "height": bank["height"],
                "orient": orient,
                "pins_face": "north" if facing[lane] == "top" else "south",
            })

    # The state store lies in the middle row, back to back with lane 1's charge
    # bank and flush with the central column. Centred on the column, it closed
    # the only passage from the middle row to the lanes 0 and 1 channel, since
    # an SRAM leaves no vertical track on Metal2 to Metal4.
    state_x = snap(charge_x + bank["width"] - state["width"], GRID)
    state_y = snap(row_y[1] + bank["height"] + 2 * OTHER_EDGE_HALO, GRID)
    macros.append({
        "instance": "u_rls/u_state/u_macro",
        "cell": STATE_CELL,
        "lane": None,
        "x": state_x, "y": state_y,
        "width": state["width"], "height": state["height"],
        "orient": orientation(state["pin_edge"], "top"),
        "pins_face": "north",
    })

    for macro in macros:
        halo = {"north": OTHER_EDGE_HALO, "south": OTHER_EDGE_HALO, "west": OTHER_EDGE_HALO, "east": OTHER_EDGE_HALO}
        halo[macro["pins_face"]] = PIN_EDGE_HALO
        macro["halo"] = halo

    # Channels and lane bands, for pins and checks
    channel_low = [y0 + bank["height"], row_y[1]]
    channel_high = [row_y[2] + bank["height"], row_y[3]]
    middle_row = [row_y[1] + bank["height"], row_y[2]]
    lane_band = {
        0: [y0, (channel_low[0] + channel_low[1]) / 2],
        1: [(channel_low[0] + channel_low[1]) / 2, middle_row[0]],
        2: [middle_row[1], (channel_high[0] + channel_high[1]) / 2],
        3: [(channel_high[0] + channel_high[1]) / 2, y0 + core_height],
    }
    lane_channel = {
        0: [channel_low[0], (channel_low[0] + channel_low[1]) / 2],
        1: [(channel_low[0] + channel_low[1]) / 2, channel_low[1]],
        2: [channel_high[0], (channel_high[0] + channel_high[1]) / 2],
        3: [(channel_high[0] + channel_high[1]) / 2, channel_high[1]],
    }

    # The strip between lane 1's charge bank and the state store is too thin for useful rows
    blockages = [{
        "name": "state_back",
        "box": [max(state_x, charge_x), row_y[1] + bank["height"], state_x + state["width"], state_y],
    }]

    plan = {
        "utilization_target": UTILIZATION,
        "aspect": ASPECT,
        "die": [0.0, 0.0, die_width, die_height],
        "core": [x0, y0, round(x0 + core_width, 4), round(y0 + core_height, 4)],
        "column": [round(centre_x - COLUMN_WIDTH / 2, 4), round(centre_x + COLUMN_WIDTH / 2, 4)],
        "channel_height": CHANNEL_HEIGHT,
        "channels": {"lanes01": channel_low, "lanes23": channel_high},
        "middle_row": middle_row,
        "lane_band": {str(lane): band for lane, band in lane_band.items()},
        "lane_channel": {str(lane): band for lane, band in lane_channel.items()},
        "macros": macros,
        "blockages": blockages,
        "areas_um2": {
            "standard_cells": round(cell_area, 1),
            "abc_buffers": round(buffer_area, 1),
            "logic": round(logic_area, 1),
            "macros": round(macro_area, 1),
            "core": round(core_width * core_height, 1),
        },
        "starting_utilization": round((logic_area + macro_area) / (core_width * core_height), 4),
        "grown_for_macros": grown,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {x0} {y0} {round(x0 + core_width, 4)} {round(y0 + core_height, 4)}\n"
    )

    tcl = [
        f"set ::bge_die {{{' '.join(str(v) for v in plan['die'])}}}",
        f"set ::bge_core {{{' '.join(str(v) for v in plan['core'])}}}",
        f"set ::bge_column {{{' '.join(str(v) for v in plan['column'])}}}",
        f"set ::bge_middle_row {{{' '.join(str(round(v, 4)) for v in middle_row)}}}",
        "set ::bge_lane_channel [dict create " + " ".join(
            f"{lane} {{{round(band[0], 4)} {round(band[1], 4)}}}" for lane, band in lane_channel.items()) + "]",
        "set ::bge_macros {",
    ]
    for macro in macros:
        halo = macro["halo"]
        tcl.append(f"    {{{macro['instance']} {macro['cell']} {macro['x']} {macro['y']} {macro['orient']} "
                   f"{halo['west']} {halo['south']} {halo['east']} {halo['north']}}}")
    tcl.append("}")
    tcl.append("set ::bge_blockages {")
    for blockage in blockages:
        tcl.append(f"    {{{blockage['name']} {' '.join(str(round(v, 4)) for v in blockage['box'])}}}")
    tcl.append("}")
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    lines = [
        f"standard cells      {cell_area:12.1f} um2 ({sum(standard.values())} cells)",
        f"  of which buffers  {buffer_area:12.1f} um2 ({sum(buffers.values())} cells, removed at the floorplan)",
        f"macros              {macro_area:12.1f} um2 (8 x {bank['width']} x {bank['height']}, 1 x {state['width']} x {state['height']})",
        f"core                {core_width:.2f} x {core_height:.2f} um = {core_width * core_height:.1f} um2",
        f"die                 {die_width:.2f} x {die_height:.2f} um",
        f"utilization         {plan['starting_utilization'] * 100:.1f}% (target {UTILIZATION * 100:.0f}%)"
        + (", core grown to fit the macro rows" if grown else ""),
        f"side room           {charge_x - x0:.1f} um west, {x0 + core_width - gain_x - bank['width']:.1f} um east",
        f"middle row          {middle_row[1] - middle_row[0]:.1f} um high",
    ]
    for macro in macros:
        lines.append(f"{macro['instance']:32s} {macro['x']:9.3f} {macro['y']:9.3f} {macro['orient']} pins {macro['pins_face']}")
    (out / "floorplan.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
