#!/usr/bin/env python3
"""Skew that the chip may add between the core_clk and cfg_clk pins."""
import argparse
import sys


def read_slacks(paths):
    slacks = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                if not line.startswith("crossing "):
                    continue
                fields = line.split()
                if len(fields) < 5 or fields[4] == "none":
                    sys.exit(f"{path}: no {fields[1]} to {fields[2]} path: {line.strip()}")
                slacks[(fields[1], fields[2], fields[3])] = (float(fields[4]), " ".join(fields[5:7]))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    slacks = read_slacks(args.logs)
    needed = [("core_clk", "cfg_clk", "max"), ("cfg_clk", "core_clk", "max"),
              ("core_clk", "cfg_clk", "min"), ("cfg_clk", "core_clk", "min")]
    for key in needed:
        if key not in slacks:
            sys.exit(f"no {key[2]} slack for {key[0]} to {key[1]} in {' '.join(args.logs)}")
    print(f"{'from':9} {'to':9} {'check':6} {'slack_ns':>9}  path")
    for key in needed:
        slack, path = slacks[key]
        check = "setup" if key[2] == "max" else "hold"
        print(f"{key[0]:9} {key[1]:9} {check:6} {slack:9.3f}  {path}")

    # cfg_clk's pin later than core_clk's helps core->cfg setup and cfg->core
    # hold, and eats cfg->core setup and core->cfg hold; earlier the reverse
    late = min(slacks[("cfg_clk", "core_clk", "max")][0], slacks[("core_clk", "cfg_clk", "min")][0])
    early = min(slacks[("core_clk", "cfg_clk", "max")][0], slacks[("cfg_clk", "core_clk", "min")][0])
    print(f"cfg_clk may arrive up to {late:.3f} ns after core_clk and up to {early:.3f} ns before it")
    if late < 0 or early < 0:
        print("CROSSING FAIL: a crossing path has negative slack")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
