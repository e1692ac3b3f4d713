#!/usr/bin/env python3
"""Replace each latch-based clock gate cell (sg13g2_slgcp_1) in an RTLIL file by an
enable: the gated clock becomes the gate's input clock, and every $dff clocked by the
gated clock becomes a $dffe enabled by GATE | SCE. This is exact for a glitch-free
gate whose latch holds the enable while the clock is high. Run after dffunmap, so that
the only flip-flop type on the gated clock is $dff."""
import re
import sys

GATE_CELL = "\\sg13g2_slgcp_1"


def cells(lines):
    """Yield (start, end) line ranges of cell blocks."""
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith("cell "):
            end = index
            while lines[end].strip() != "end":
                end += 1
            yield index, end
            index = end
        index += 1


def ports(lines, start, end):
    found = {}
    for line in lines[start:end]:
        match = re.match(r"\s*connect (\S+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    gates = []
    for start, end in cells(lines):
        words = lines[start].split()
        if words[1] == GATE_CELL:
            gates.append((start, end, ports(lines, start, end)))
    if not gates:
        sys.exit("gate_to_enable: no clock gate cell found")
    module_line = gates[0][0]

    enables = {}
    wires = []
    extra = []
    for number, (start, end, pins) in enumerate(gates):
        enable = f"\\formal_gate_enable_{number}"
        gate, scan, gated, clock = pins["\\GATE"], pins["\\SCE"], pins["\\GCLK"], pins["\\CLK"]
        enables[gated] = enable
        wires.append(f"  wire {enable}")
        extra += [
            f"  cell $or \\formal_gate_or_{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gate}", f"    connect \\B {scan}", f"    connect \\Y {enable}",
            "  end",
            f"  connect {gated} {clock}",
        ]
        for index in range(start, end + 1):
            lines[index] = None
    lines = [line for line in lines if line is not None]

    converted = 0
    for start, end in reversed(list(cells(lines))):
        if lines[start].split()[1] != "$dff":
            continue
        clock = ports(lines, start, end).get("\\CLK")
        if clock in enables:
            lines[start] = lines[start].replace("$dff", "$dffe", 1)
            lines.insert(end, f"    connect \\EN {enables[clock]}")
            lines.insert(end, "    parameter \\EN_POLARITY 1")
            converted += 1
    for start, end in cells(lines):
        if lines[start].split()[1] not in ("$dff", "$dffe") and "$dff" in lines[start]:
            if ports(lines, start, end).get("\\CLK") in enables:
                sys.exit(f"gate_to_enable: {lines[start].strip()} on a gated clock; run dffunmap first")

    # RTLIL wants a wire declared before its first use
    header = max(index for index in range(module_line + 1) if lines[index].startswith("module "))
    closing = next(index for index in range(header, len(lines)) if lines[index] == "end")
    lines[closing:closing] = extra
    lines[header + 1:header + 1] = wires
    open(target, "w").write("\n".join(lines))
    print(f"gate_to_enable: {len(gates)} gates, {converted} flip-flops enabled")


if __name__ == "__main__":
    main()
