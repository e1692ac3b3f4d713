# Power by region from the sign-off's power/instances.tsv and the final database
#   openroad -python -exit scripts/power_regions.py ODB OUT_TSV RUN_DIR [RUN_DIR ...]
import csv
import json
import re
import sys

import odb

CLOCK_PORTS = ["core_clk", "cfg_clk", "scan_clk"]
CLOCK_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp|mux2)")
REGION_ROOT = {
    "core_gate_0_drive": "lane 0",
    "core_gate_1_drive": "lane 1",
    "core_gate_2_drive": "lane 2",
    "core_gate_3_drive": "lane 3",
    "core_gate_rls_drive": "RLS engine",
    "core_ungated_tap": "ungated",
    "cfg_root": "cfg",
}
HIERARCHY = [
    (r"^u_lane([0-3])/", "lane {0}"),
    (r"^u_rls/", "RLS engine"),
    (r"^u_regs/", "register block"),
    (r"^u_slot_tracker/", "slot tracker"),
    (r"^u_(core|cfg)_(reset_sync|clock_mux)/", "reset synchronizers and clock select"),
]
TOP_LEVEL = [
    (r"^(place|hold|wire|fanout|rebuffer|max_cap|load_slew|input|output)\d+$", "timing repair and port buffers"),
    (r"^port_", "timing repair and port buffers"),
    (r"^spare_", "spare cells"),
    (r"^(decap_|FILLER_|ANTENNA_|eco_antenna_diode_)", "decap, fill and diodes"),
    (r"^_\d+_$", "top-level logic"),
    (r"^[a-z_]+\$_", "top-level logic"),
]


def fail(text):
    print(f"power_regions: {text}")
    sys.exit(1)


odb_path, out_path = sys.argv[1:3]
run_dirs = sys.argv[3:]
if not run_dirs:
    fail("no sign-off run named")


def read_instances(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail(f"no instance in {path}")
    return power


# Clock network, traced from the clock ports through buffers, inverters, delay cells, gates and muxes
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
clock_region = {}
pending = []
for port in CLOCK_PORTS:
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        fail(f"clock port {port} missing")
    pending.append((term.getNet(), "trunk"))
seen_nets = set()
while pending:
    net, region = pending.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not CLOCK_MASTER.match(master):
            continue
        if master.startswith("sg13g2_slgcp") and iterm.getMTerm().getName() != "CLK":
            continue
        if master.startswith("sg13g2_mux2") and iterm.getMTerm().getName() == "S":
            continue
        name = inst.getName()
        # A region's root delays and tree buffers are named after its root
        here = next((label for root, label in REGION_ROOT.items() if name.startswith(root)), region)
        if name in clock_region:
            continue
        clock_region[name] = here
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                pending.append((out.getNet(), here))
if len(clock_region) < 100:
    fail(f"only {len(clock_region)} clock cells traced")


def classify(name, cell):
    if name in clock_region:
        region = clock_region[name]
        if cell.startswith("sg13g2_slgcp"):
            return "clock gates", region
        if name.startswith("clock_pad") or name.startswith("clkload") or re.search(r"_delay\d*$", name):
            return "balance delay cells and clock loads", region
        if region == "trunk":
            return "clock trunk", region
        return "clock trees", region
    for pattern, label in HIERARCHY:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()), None
    for pattern, label in TOP_LEVEL:
        if re.match(pattern, name):
            return label, None
    return None, None


# Sums for each run
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns", "workload_energy_nj"]
runs = []
for run_dir in run_dirs:
    power = read_instances(f"{run_dir}/power/instances.tsv")
    with open(f"{run_dir}/report.json") as handle:
        figures = json.load(handle)["figures"]
    for key in FIGURES:
        if key not in figures:
            fail(f"no {key} in {run_dir}/report.json")
    groups = {}
    trees = {}
    unknown = []
    for name, (cell, internal, switching, leakage, total) in power.items():
        group, region = classify(name, cell)
        if group is None:
            unknown.append(name)
            continue
        entry = groups.setdefault(group, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += total
        if cell.startswith("RM_IHPSG13"):
            entry[2] += total
        if region is not None:
            trees[(group, region)] = trees.get((group, region), 0.0) + total
    if unknown:
        fail(f"{len(unknown)} instances of {run_dir} in no region, first {unknown[:5]}")
    summed = 1e3 * sum(entry[1] for entry in groups.values())
    if abs(summed - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail(f"instances of {run_dir} sum to {summed:.3f} mW, the run reports {figures['power_mw']:.3f} mW")
    runs.append((run_dir.rstrip("/").split("/")[-1], groups, trees, figures, summed))

# Tables, regions in the order of the first run
names = [run[0] for run in runs]
first = runs[0][1]
order = sorted(first, key=lambda group: -first[group][1])
with open(out_path, "w") as handle:
    handle.write("# Generated by scripts/power_regions.py from the named sign-off runs' power/instances.tsv\n")
    handle.write("region\tcells\t" + "\t".join(f"{name}_mw" for name in names) + f"\t{names[0]}_macro_mw\n")
    for group in order:
        values = "\t".join(f"{1e3 * run[1].get(group, [0, 0.0, 0.0])[1]:.3f}" for run in runs)
        handle.write(f"{group}\t{first[group][0]}\t{values}\t{1e3 * first[group][2]:.3f}\n")
    handle.write("total\t\t" + "\t".join(f"{run[4]:.3f}" for run in runs) + "\n")
    handle.write("\nclock group\tregion\t" + "\t".join(f"{name}_mw" for name in names) + "\n")
    for key in sorted(runs[0][2]):
        values = "\t".join(f"{1e3 * run[2].get(key, 0.0):.3f}" for run in runs)
        handle.write(f"{key[0]}\t{key[1]}\t{values}\n")
    handle.write("\nfigure\t" + "\t".join(names) + "\n")
    for key in FIGURES:
        handle.write(f"{key}\t" + "\t".join(f"{run[3][key]:.3f}" for run in runs) + "\n")
print(f"power_regions: {len(runs)} runs, {len(first)} regions, written to {out_path}")
