#!/usr/bin/env python3
"""Holds a placed dordogne_bge database and the flow's settings to the floorplan and scan rules."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UTILIZATION_RANGE = (0.50, 0.56)
PLACED_UTILIZATION_MAX = 0.70
ASPECT_RANGE = (1.45, 1.55)
CHAINS = 8
CFG_CHAIN = 7
CHAIN_BALANCE = 1.25
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_facts(results, stage):
    with tempfile.TemporaryDirectory() as scratch:
        facts = Path(scratch) / "facts.txt"
        env = {"FACTS_DB": str(Path(results) / stage), "FACTS_OUT": str(facts), "PATH": "/usr/local/bin:/usr/bin:/bin"}
        run = subprocess.run(["openroad", "-exit", "-no_init", str(ROOT / "scripts/layout_facts.tcl")],
                             env=env, capture_output=True, text=True, timeout=1800)
        if run.returncode != 0 or not facts.exists():
            sys.exit(f"openroad could not read {stage}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return [line.split() for line in facts.read_text().splitlines()]


def inside(box, outer, margin=0.01):
    return (box[0] >= outer[0] - margin and box[1] >= outer[1] - margin
            and box[2] <= outer[2] + margin and box[3] <= outer[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def expected_side(port):
    """Edge and lane of each port in the pin plan."""
    if port.startswith("smp_"):
        if port.startswith(("smp_diff", "smp_sum")):
            return "west", bit(port) // 12
        if port.startswith("smp_pilot"):
            return "west", bit(port) // 16
        return "west", None
    if port.startswith("fb_"):
        if port.startswith("fb_pos"):
            return "east", bit(port) // 16
        if port.startswith("fb_scale"):
            return "east", bit(port) // 8
        return "east", None
    if port.startswith(("s_axi_", "tmg_")) or port in {"cfg_irq", "core_rst_n", "cfg_rst_n", "core_clk", "cfg_clk", "scan_clk"}:
        return "north", None
    if port.startswith("scan_") or port == "test_mode":
        return "south", None
    return None, None


def side_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def check_settings():
    config = (ROOT / "flow/config.mk").read_text()
    layers = dict(re.findall(r"export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER) = (\S+)", config))
    if layers.get("MIN_ROUTING_LAYER") != "Metal2" or layers.get("MAX_ROUTING_LAYER") != "Metal5":
        fail(f"flow routing layers {layers}, expected Metal2 to Metal5")
    pdn = "\n".join(line for line in (ROOT / "flow/pdn.tcl").read_text().splitlines() if not line.lstrip().startswith("#"))
    if "TopMetal2" in pdn:
        fail("the power grid script uses TopMetal2")
    if not re.search(r"define_pdn_grid .*-pins \{TopMetal1\}", pdn):
        fail("the core grid does not make its supply pins on TopMetal1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--stage", default="3_place.odb")
    args = parser.parse_args()

    plan = json.loads((Path(args.floorplan) / "floorplan.json").read_text())
    facts = read_facts(args.results, args.stage)
    check_settings()

    die = core = None
    macros, cells, pins, chains, chain_ends, flops, supply_layers = {}, [], defaultdict(list), defaultdict(list), {}, [], set()
    forks = []
    for fields in facts:
        kind = fields[0]
        if kind == "die":
            die = [float(v) for v in fields[1:5]]
        elif kind == "core":
            core = [float(v) for v in fields[1:5]]
        elif kind == "macro":
            macros[fields[1]] = {"cell": fields[2], "orient": fields[3], "status": fields[4],
                                 "box": [float(v) for v in fields[5:9]]}
        elif kind == "cell":
            cells.append((fields[1], fields[2], [float(v) for v in fields[3:7]]))
        elif kind == "pin":
            pins[fields[1]].append((fields[2], [float(v) for v in fields[3:7]]))
        elif kind == "chain":
            chains[fields[1]].append((fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
        elif kind == "chain_end":
            chain_ends[fields[1]] = fields[2]
        elif kind == "chain_fork":
            forks.append((fields[1], fields[2]))
        elif kind == "flop":
            flops.append((fields[1], fields[2], fields[3] == "1", fields[4] if len(fields) > 4 else "",
                          len(fields) > 5 and fields[5] == "1"))
        elif kind == "supply":
            supply_layers.add(fields[2])

    # Outline and utilization
    if [round(v, 2) for v in die] != [round(v, 2) for v in plan["die"]]:
        fail(f"die {die} differs from the plan's {plan['die']}")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if not ASPECT_RANGE[0] <= core_width / core_height <= ASPECT_RANGE[1]:
        fail(f"core aspect {core_width / core_height:.3f} outside {ASPECT_RANGE}")
    start = plan["starting_utilization"]
    if not UTILIZATION_RANGE[0] <= start <= UTILIZATION_RANGE[1]:
        fail(f"starting utilization {start:.3f} outside {UTILIZATION_RANGE}")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros.values())
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in cells)
    placed = (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization: start {start:.3f}, placed {placed:.3f} ({len(cells)} cells)")
    if placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_MAX}")

    # Macros: place, orientation, pins towards their channel
    if len(macros) != len(plan["macros"]):
        fail(f"{len(macros)} macros in the database, {len(plan['macros'])} in the plan")
    for wanted in plan["macros"]:
        found = macros.get(wanted["instance"])
        if not found:
            fail(f"{wanted['instance']} missing")
            continue
        if found["cell"] != wanted["cell"]:
            fail(f"{wanted['instance']} is a {found['cell']}")
        if found["orient"] != wanted["orient"]:
            fail(f"{wanted['instance']} is {found['orient']}, the plan turns its pins {wanted['pins_face']} with {wanted['orient']}")
        if abs(found["box"][0] - wanted["x"]) > 0.01 or abs(found["box"][1] - wanted["y"]) > 0.01:
            fail(f"{wanted['instance']} at {found['box'][:2]}, planned at {[wanted['x'], wanted['y']]}")
        if found["status"] not in {"FIRM", "LOCKED"}:
            fail(f"{wanted['instance']} is {found['status']}")
        if not inside(found["box"], core):
            fail(f"{wanted['instance']} lies outside the core")

        # An SRAM leaves no vertical track below Metal5, so no macro may close
        # the central column, the middle row's shortest way to the channels
        column_box = [plan["column"][0], core[1], plan["column"][1], core[3]]
        if overlaps(found["box"], column_box):
            fail(f"{wanted['instance']} lies across the central column {plan['column']}")
        if wanted["lane"] is not None:
            channel = plan["lane_channel"][str(wanted["lane"])]
            pin_y = found["box"][3] if wanted["pins_face"] == "north" else found["box"][1]
            if not channel[0] - 0.01 <= pin_y <= channel[1] + 0.01 and abs(pin_y - channel[0]) > 0.01 and abs(pin_y - channel[1]) > 0.01:
                fail(f"{wanted['instance']} pin edge at y {pin_y:.2f} does not face lane {wanted['lane']}'s channel {channel}")

        # Keep-outs: no standard cell inside the halo, once cells are legalized
        if args.stage.startswith("3_3"):
            continue
        halo = wanted["halo"]
        box = found["box"]
        keep_out = [box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"]]
        intruders = [name for name, _, cell_box in cells if overlaps(cell_box, keep_out)]
        if intruders:
            fail(f"{len(intruders)} cells inside the keep-out of {wanted['instance']}")

    # Pins: sides, lanes, layers
    column = plan["column"]
    for port, shapes in pins.items():
        layer, box = shapes[0]
        side, lane = expected_side(port)
        if side is None:
            fail(f"port {port} has no rule in the pin plan")
            continue
        if layer not in SIGNAL_LAYERS:
            fail(f"port {port} on {layer}")
        actual = side_of(box, die)
        if actual != side:
            fail(f"port {port} on the {actual} edge, planned {side}")
        centre_y = (box[1] + box[3]) / 2
        if lane is not None:
            band = plan["lane_band"][str(lane)]
            if not band[0] <= centre_y <= band[1]:
                fail(f"port {port} at y {centre_y:.1f}, outside lane {lane}'s rows {band}")
        if side == "north" and not column[0] <= (box[0] + box[2]) / 2 <= column[1]:
            fail(f"port {port} outside the central column")

    # Routing layers of the grid
    extra = supply_layers - SUPPLY_LAYERS
    if extra:
        fail(f"supply wiring on {sorted(extra)}")

    # Scan chains
    if len(chains) != CHAINS:
        fail(f"{len(chains)} scan chains, expected {CHAINS}")
    on_chains = {}
    for chain, members in chains.items():
        for name, *_ in members:
            if name in on_chains:
                fail(f"{name} is on {on_chains[name]} and {chain}")
            on_chains[name] = chain
        ports = chain_ends.get(chain)
        if ports != chain.replace("scan_in", "scan_out"):
            fail(f"{chain} ends on {ports}, not on its scan_out")
        if not members:
            fail(f"{chain} is empty")
    for chain, net in forks:
        fail(f"{chain} reaches more than one scan input or port from net {net}")
    plain = [name for name, master, _, _, _ in flops if "sdfrbp" not in master]
    spares = 0
    for name, master, linked, from_pin, tied in flops:
        # Spare flops stay off the chains, held in reset with their clock and
        # scan enable tied low
        if name.startswith("spare_") and tied and name not in on_chains:
            spares += 1
            continue
        if "sdfrbp" in master and name not in on_chains:
            fail(f"scan flop {name} is on no chain")
        if "sdfrbp" not in master and not from_pin.endswith("rst_n"):
            fail(f"plain flop {name} is not a reset synchronizer's first stage")
        if "sdfrbp" in master and from_pin.endswith("rst_n"):
            fail(f"reset synchronizer first stage {name} is a scan flop")
    if len(plain) != 2:
        fail(f"{len(plain)} flops left out of scan, expected the 2 synchronizer first stages")

    # Scan links across the bank rows
    # The links from scan_in and to scan_out are left out, because every scan
    # port lies on the south edge whatever the order of the flops.
    edges = defaultdict(list)
    for macro in plan["macros"]:
        if macro["lane"] is not None:
            edges[macro["lane"]] += [macro["y"], macro["y"] + macro["height"]]
    rows = {lane: (min(values), max(values)) for lane, values in edges.items()}
    links = crossed = 0
    longest = 0.0
    by_row = defaultdict(int)
    example = None
    for chain, members in sorted(chains.items()):
        for (name, *_, x, y), (next_name, *_, next_x, next_y) in zip(members, members[1:]):
            links += 1
            longest = max(longest, abs(next_x - x) + abs(next_y - y))
            across = [lane for lane, (bottom, top) in rows.items() if min(y, next_y) < bottom and max(y, next_y) > top]
            for lane in across:
                by_row[lane] += 1
            if across:
                crossed += 1
                example = example or f"{chain} from {name} at y {y:.1f} to {next_name} at y {next_y:.1f}"
    print(f"scan links: {links}, longest {longest:.0f} um, {crossed} across a bank row")
    if crossed:
        counts = ", ".join(f"lane {lane} {n}" for lane, n in sorted(by_row.items()))
        fail(f"{crossed} scan links cross a bank row ({counts}), such as {example}")

    # Chain clocks: one domain each, cfg on its own chain
    for chain, members in chains.items():
        roots = {root for _, _, root, _, _ in members}
        wanted = "cfg_clk" if chain == f"scan_in[{CFG_CHAIN}]" else "core_clk"
        if roots != {wanted}:
            fail(f"{chain} is clocked from {sorted(roots)}, expected {wanted} alone")
    lengths = {chain: len(members) for chain, members in chains.items()}
    core_lengths = [n for chain, n in lengths.items() if chain != f"scan_in[{CFG_CHAIN}]"]
    if core_lengths and max(core_lengths) > CHAIN_BALANCE * max(1, min(core_lengths)):
        fail(f"core chains unbalanced: {sorted(core_lengths)}")
    print("scan chains: " + ", ".join(f"{chain} {n}" for chain, n in sorted(lengths.items())))
    print(f"spare flops off the chains, tied low: {spares}")

    if failures:
        print(f"FLOORPLAN CHECK FAIL ({len(failures)})")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
