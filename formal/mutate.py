#!/usr/bin/env python3
"""Write a copy of one RTL file with a named mutation applied."""
import argparse
import pathlib
import sys

# Each mutation: the RTL file, then (text, replacement) pairs that must each match exactly once
MUTATIONS = {
    # survivor 31: 'access_phase == 2'd0' stuck at 1 in phase_free
    "phase_free": ("rtl/bge_rls_engine.sv", [
        ("assign phase_free = program_idle & (access_phase == 2'd0) & ~access_pending;",
         "assign phase_free = program_idle & 1'b1 & ~access_pending;"),
    ]),
    # survivor 106: issue stuck at 1 as the load condition of shift_q
    "shift_issue": ("rtl/bge_rls_multiplier.sv", [
        ("            shift_q <= shift;\n", ""),
        ("    // Stage 1: radix-4 Booth rows",
         "    always_ff @(posedge clk) begin\n        shift_q <= shift;\n    end\n\n"
         "    // Stage 1: radix-4 Booth rows"),
    ]),
    # not equivalent: SH_8 rounds at bit 6
    "sh8_round": ("rtl/bge_rls_multiplier.sv", [
        ("SH_8:    rounding = 64'd1 << 7;", "SH_8:    rounding = 64'd1 << 6;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path, edits = MUTATIONS[args.mutation]
    text = (pathlib.Path(args.root) / path).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{args.mutation}: {old!r} found {count} times in {path}")
        text = text.replace(old, new)

    out = pathlib.Path(args.out) / pathlib.Path(path).name
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(out)


if __name__ == "__main__":
    main()
