#!/usr/bin/env python3
"""Spare-cell cluster sites over the standard-cell rows, and their coverage."""

import argparse
import json
import sys

import numpy as np

REGIONS = ["lane0", "lane1", "lane2", "lane3", "rls", "regs", "column", "ungated"]
# Clusters that a region gets at least (see plan)
MIN_CLUSTERS = {"regs": 2, "column": 8}


def row_points(rows, step, row_stride=1):
    levels = sorted({row[2] for row in rows})
    kept = set(levels[::row_stride]) | {levels[-1]}
    points = []
    for x0, x1, y0, y1 in rows:
        if y0 not in kept:
            continue
        y = (y0 + y1) / 2
        count = max(1, int((x1 - x0) // step) + 1)
        for k in range(count):
            points.append((min(x0 + k * step, x1), y))
        points.append((x1, y))
    return np.array(points)


def label_grid(flops, column, die, size):
    """Region of each bin: the central column by place, else the clock region
    of most flops within 80 um of the bin's centre."""
    nx = int(np.ceil(die[2] / size))
    ny = int(np.ceil(die[3] / size))
    names = np.array(sorted(set(flops["label"])))
    codes = np.searchsorted(names, flops["label"])
    labels = []
    for row in range(ny):
        y = (row + 0.5) * size
        line = []
        for col in range(nx):
            x = (col + 0.5) * size
            if column[0] <= x <= column[1]:
                line.append("column")
                continue
            distance = np.hypot(flops["x"] - x, flops["y"] - y)
            near = codes[distance <= 80.0]
            if not len(near):
                near = codes[np.argsort(distance, kind="stable")[:50]]
            line.append(str(names[int(np.argmax(np.bincount(near, minlength=len(names))))]))
        labels.append(line)
    return {"bin": size, "nx": nx, "ny": ny, "labels": labels}


def region_at(grid, x, y):
    col = min(grid["nx"] - 1, max(0, int(x // grid["bin"])))
    row = min(grid["ny"] - 1, max(0, int(y // grid["bin"])))
    return grid["labels"][row][col]


def plan(data, grid, radius, step, candidate_step):
    rows = data["rows"]
    column = data["column"]
    flops = np.array([(f[0], f[1], f[2]) for f in data["flops"]],
                     dtype=[("x", float), ("y", float), ("label", "U8")])
    points = row_points(rows, step)
    candidates = row_points(rows, candidate_step, 10)

    # Cluster centres only where the rows within 40 um are 30% free or more
    # and have gaps for at least two spare flops
    size = data["free"]["bin"]

    def around(grid):
        padded = np.pad(grid, 2, mode="constant")
        return sum(padded[2 + dy:2 + dy + grid.shape[0], 2 + dx:2 + dx + grid.shape[1]]
                   for dy in range(-2, 3) for dx in range(-2, 3))

    free = np.array(data["free"]["rows"], dtype=float)
    rows_present = (free > 0).astype(float)
    free_share = around(free) / np.maximum(around(rows_present), 1.0)
    flop_gaps = around(np.array(data["free"]["flop_gaps"], dtype=float))
    column_index = np.clip((candidates[:, 0] // size).astype(int), 0, free.shape[1] - 1)
    row_index = np.clip((candidates[:, 1] // size).astype(int), 0, free.shape[0] - 1)
    roomy = (free_share[row_index, column_index] >= 0.3) & (flop_gaps[row_index, column_index] >= 2)
    print(f"spare sites: {np.count_nonzero(roomy)} of {len(candidates)} candidate centres have room")
    candidates = np.concatenate([candidates[roomy], candidates[~roomy]])
    roomy_count = int(np.count_nonzero(roomy))

    # Hexagonal lattices of spacing radius * sqrt(3) at several offsets, each
    # snapped to the rows and then patched greedily where row points are left
    # uncovered; the offset that needs the fewest clusters is kept
    reach_of = {}

    def reach(index):
        if index not in reach_of:
            cx, cy = candidates[index]
            reach_of[index] = np.hypot(points[:, 0] - cx, points[:, 1] - cy) <= radius
        return reach_of[index]

    spacing = radius * np.sqrt(3.0)
    pitch_y = radius * 1.5
    x_max = max(row[1] for row in rows)
    y_max = max(row[3] for row in rows)
    best = None
    for fx in np.linspace(0.0, 1.0, 5, endpoint=False):
        for fy in np.linspace(0.0, 1.0, 5, endpoint=False):
            chosen = []
            covered = np.zeros(len(points), dtype=bool)
            line = 0
            y = fy * pitch_y
            while y < y_max + pitch_y:
                x = (fx + 0.5 * (line % 2)) * spacing
                while x < x_max + spacing:
                    index = int(np.argmin(np.hypot(candidates[:roomy_count, 0] - x, candidates[:roomy_count, 1] - y)))
                    gain = reach(index) & ~covered
                    if gain.any():
                        chosen.append(index)
                        covered |= reach(index)
                    x += spacing
                y += pitch_y
                line += 1
            # Patches: a roomy centre if one reaches the point, else any
            while not covered.all():
                left = np.flatnonzero(~covered)
                distance = np.hypot(candidates[:, 0] - points[left[0], 0], candidates[:, 1] - points[left[0], 1])
                index = None
                for pool in (np.arange(roomy_count), np.arange(len(candidates))):
                    near = [int(i) for i in pool[distance[pool] <= radius]]
                    if near:
                        gains = [int(np.count_nonzero(reach(i) & ~covered)) for i in near]
                        index = near[int(np.argmax(gains))]
                        break
                if index is None:
                    sys.exit(f"spare sites: no candidate reaches the row point {points[left[0]]}")
                chosen.append(index)
                covered |= reach(index)
            if best is None or len(chosen) < len(best):
                best = chosen
    chosen = best
    sites = [{"x": float(candidates[i][0]), "y": float(candidates[i][1])} for i in chosen]
    for site in sites:
        site["region"] = region_at(grid, site["x"], site["y"])

    # Each region gets at least MIN_CLUSTERS of its own, at least one. The
    # metal change of release 1.4 (POS_CLIP and the revision byte) took 3
    # cells of the register block's one cluster, among them its only
    # a21oi_1 and nor2_1, and 22 cells of the central column's six clusters,
    # among them 4 each of buf_4, nand2_1 and nor2_1, of which a cluster has
    # one. Room for two more changes of that size takes 2 clusters in the
    # register block and 8 in the column. The first cluster of a region goes
    # where its flops are densest (in the column, at its middle row), each
    # further one where its flops are densest at least 120 um from every site
    # (in the column, on its row point farthest from every site).
    for region in REGIONS:
        wanted = MIN_CLUSTERS.get(region, 1)
        while sum(site["region"] == region for site in sites) < wanted:
            if region == "column":
                inside = candidates[(candidates[:, 0] >= column[0]) & (candidates[:, 0] <= column[1])]
            else:
                inside = np.array([c for c in candidates if region_at(grid, c[0], c[1]) == region])
            if not len(inside):
                sys.exit(f"spare sites: no row in region {region}")
            own_sites = [site for site in sites if site["region"] == region]
            if not own_sites and region == "column":
                x, y = inside[len(inside) // 2]
            elif region == "column":
                taken = np.array([(site["x"], site["y"]) for site in sites])
                gap = np.min(np.hypot(inside[:, 0:1] - taken[None, :, 0], inside[:, 1:2] - taken[None, :, 1]), axis=1)
                x, y = inside[int(np.argmax(gap))]
            else:
                # Densest in the region's flops, at least 120 um from every site
                own = flops[flops["label"] == region]
                if not len(own):
                    sys.exit(f"spare sites: no flops in region {region}")
                density = np.array([np.count_nonzero((np.hypot(own["x"] - cx, own["y"] - cy) <= 60.0)) for cx, cy in inside])
                if sites:
                    taken = np.array([(site["x"], site["y"]) for site in sites])
                    gap = np.min(np.hypot(inside[:, 0:1] - taken[None, :, 0], inside[:, 1:2] - taken[None, :, 1]), axis=1)
                    density = np.where(gap >= 120.0, density, -1)
                x, y = inside[int(np.argmax(density))]
            sites.append({"x": float(x), "y": float(y), "region": region})
    return sites


def coverage(data, boxes, step):
    points = row_points(data["rows"], step)
    best = np.full(len(points), np.inf)
    for x0, y0, x1, y1 in boxes:
        dx = np.maximum(np.maximum(x0 - points[:, 0], points[:, 0] - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - points[:, 1], points[:, 1] - y1), 0.0)
        best = np.minimum(best, np.hypot(dx, dy))
    worst = int(np.argmax(best))
    return float(best[worst]), points[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["plan", "check"])
    parser.add_argument("--data", required=True, help="rows, die, column and labelled flops (JSON)")
    parser.add_argument("--grid", help="region of each 20 um bin, written by plan (JSON)")
    parser.add_argument("--clusters", help="cluster boxes for check (JSON)")
    parser.add_argument("--out", help="cluster sites for plan (JSON)")
    parser.add_argument("--radius", type=float, default=185.0)
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()
    with open(args.data) as handle:
        data = json.load(handle)

    if args.mode == "plan":
        flops = np.array([(f[0], f[1], f[2]) for f in data["flops"]],
                         dtype=[("x", float), ("y", float), ("label", "U8")])
        grid = label_grid(flops, data["column"], data["die"], 20.0)
        with open(args.grid, "w") as handle:
            json.dump(grid, handle)
        sites = plan(data, grid, args.radius, 20.0, 40.0)
        with open(args.out, "w") as handle:
            json.dump(sites, handle, indent=1)
        print(f"spare sites: {len(sites)} clusters planned within {args.radius:.0f} um of every row point")
        return

    with open(args.clusters) as handle:
        boxes = [cluster["box"] for cluster in json.load(handle)]
    distance, point = coverage(data, boxes, 5.0)
    print(f"spare coverage: largest distance from a row point to a cluster {distance:.1f} um "
          f"at ({point[0]:.1f}, {point[1]:.1f}), limit {args.limit:.0f} um")
    if distance > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
