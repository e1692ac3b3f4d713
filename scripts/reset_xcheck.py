#!/usr/bin/env python3
"""Four-state reset simulation of the dordogne_bge RTL in Icarus Verilog: no control output may be unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    LIBS / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    LIBS / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
TESTBENCH = ROOT / "tb/reset_xcheck_tb.sv"
TOP = "dordogne_bge"

# Control outputs, each with the condition under which it must be known
CHECKED = {
    "fb_valid": "1'b1",
    "fb_turn": "1'b1",
    "s_axi_awready": "1'b1",
    "s_axi_wready": "1'b1",
    "s_axi_arready": "1'b1",
    "s_axi_bvalid": "1'b1",
    "s_axi_bresp": "1'b1",
    "s_axi_rvalid": "1'b1",
    "s_axi_rresp": "1'b1",
    "s_axi_rdata": "s_axi_rvalid === 1'b1",  # read data counts only while valid
    "cfg_irq": "1'b1",
}

# Outputs left out, sampled for the log only
LEFT_OUT = {
    "fb_pos": "lane positions from unreset data-path flops, meaningful only with fb_valid",
    "fb_scale": "lane loop-gain scales from unreset data-path flops, meaningful only with fb_valid",
    "scan_out": "test data, tied low in the RTL and driven by the chains only after scan insertion",
}

# The AXI bvalid flop loses its reset in the --break copy
BROKEN_FILE = "bge_axi_regs.sv"
BROKEN_LINE = re.compile(r"^\s*s_axi_bvalid\s*<=\s*1'b0;\n(?=\s*s_axi_bresp\s*<=\s*RESP_OKAY;)", re.M)


def stop(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def output_ports(top_file):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", top_file.read_text(), flags=re.S)
    header = re.search(rf"module\s+{TOP}\b.*?\)\s*;", text, re.S)
    if not header:
        stop(f"no module {TOP} in {top_file}")
    return re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(0))


# Icarus workarounds
# Icarus 13 cannot parse or elaborate four constructs of the RTL, so we simulate
# a copy in the build folder with each one rewritten to an equivalent form
# that it takes. The sources in rtl/ stay as they are.

def top_level_split(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts]


def struct_members(texts):
    structs = {}
    for text in texts:
        for body, name in re.findall(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
            members = re.findall(r"(\w+)\s*;", re.sub(r"//[^\n]*", "", body))
            structs[name] = members
    return structs


def positional_patterns(text, structs):
    """Named struct patterns '{member: value, ...} rewritten in member order, which Icarus can parse."""
    count = 0
    result = ""
    position = 0
    for found in re.finditer(r"'\{(?=\s*\w+\s*:)(?!\s*default\s*:)", text):
        if found.start() < position:
            continue
        depth, end = 1, found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        fields = {}
        for item in top_level_split(text[found.end():end - 1]):
            member, value = item.split(":", 1)
            fields[member.strip()] = value.strip()
        matches = [name for name, members in structs.items() if set(members) == set(fields)]
        if len(matches) != 1:
            stop(f"no single struct has the members {sorted(fields)}")
        ordered = ", ".join(fields[member] for member in structs[matches[0]])
        result += text[position:found.start()] + "'{" + ordered + "}"
        position = end
        count += 1
    return result + text[position:], count


def default_patterns(text):
    """Array resets to '{default: value} rewritten as foreach loops."""
    return re.subn(r"(\w+)(\s*)<=\s*'\{\s*default\s*:\s*([^{}]+?)\s*\}\s*;",
                   r"foreach (\1[index]) \1[index]\2<= \3;", text)


def table_functions(text):
    """Unpacked-array localparams built by a constant function become variables filled at time 0.

    Icarus cannot return an unpacked array from a function, so the function's
    loop is moved into an initial block that writes the variable.
    """
    count = 0
    for found in list(re.finditer(r"^\s*function\s+automatic\s+(\w+)\s+(\w+)\s*\(\s*\)\s*;\s*\n"
                                  r"\s*\1\s+(\w+)\s*;(.*?)^\s*return\s+\3\s*;\s*\n\s*endfunction\s*\n",
                                  text, re.S | re.M)):
        kind, function, local, body = found.groups()
        constant = re.search(rf"^(\s*)localparam\s+{kind}\s+(\w+)\s*=\s*{function}\s*\(\s*\)\s*;", text, re.M)
        if not constant:
            continue
        indent, name = constant.groups()
        body = re.sub(rf"\b{local}\b", name, body)
        filled = f"{indent}{kind} {name};\n\n{indent}initial begin{body}{indent}end"
        text = text.replace(found.group(0), "")
        text = re.sub(rf"^\s*localparam\s+{kind}\s+{name}\s*=\s*{function}\s*\(\s*\)\s*;", lambda _: filled,
                      text, flags=re.M)
        count += 1
    return text, count


def inline_array_functions(text):
    """Calls of one-line functions that take an unpacked array, replaced by the returned expression.

    Icarus has no unpacked-array subroutine ports. Moving the array to module
    scope instead would lose the continuous assignments' sensitivity to it.
    """
    count = 0
    header = re.compile(r"^\s*function\s+automatic\s+[^;]*?(\w+)\s*\(([^;]*)\)\s*;\s*\n"
                        r"\s*return\s+(.*?);\s*\n\s*endfunction\s*\n", re.M | re.S)
    for found in list(header.finditer(text)):
        name, ports, expression = found.groups()
        formals = [re.match(r".*?(\w+)\s*(\[[^\]]*\])?\s*$", port.strip(), re.S) for port in top_level_split(ports)]
        if not any(formal.group(2) for formal in formals):
            continue
        names = [formal.group(1) for formal in formals]
        text = text.replace(found.group(0), "")

        def simple(actual):
            return actual if re.fullmatch(r"\w+", actual) else f"({actual})"

        def inline(call):
            actuals = top_level_split(call.group(1))
            if len(actuals) != len(names):
                stop(f"call of {name} with {len(actuals)} arguments")
            return "(" + re.sub(r"\b(" + "|".join(names) + r")\b",
                                lambda formal: simple(actuals[names.index(formal.group(1))]), expression) + ")"

        text, calls = re.subn(rf"\b{name}\s*\(((?:[^()]|\([^()]*\))*)\)", inline, text)
        count += calls
    return text, count


def selected_calls(text):
    """Bit and part selects of a function's result, made casts of the shifted result.

    Icarus cannot select bits of a call, as in prefix_add(x, y, 1'b1)[20].
    """
    names = set(re.findall(r"^\s*function\s+automatic\s+[^;(]*?(\w+)\s*\(", text, re.M))
    count = 0
    for name in names:
        def cast(found):
            high, low = found.group(2), found.group(3) if found.group(3) is not None else found.group(2)
            width = int(high) - int(low) + 1
            return f"{width}'({name}({found.group(1)}) >> {low})"

        text, calls = re.subn(rf"\b{name}\s*\(((?:[^()]|\([^()]*\))*)\)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]",
                              cast, text)
        count += calls
    return text, count


def icarus_copy(files, target):
    target.mkdir(parents=True, exist_ok=True)
    texts = {path: path.read_text() for path in files}
    structs = struct_members(texts.values())
    copies = []
    for path, text in texts.items():
        text, named = positional_patterns(text, structs)
        text, defaults = default_patterns(text)
        text, tables = table_functions(text)
        text, inlined = inline_array_functions(text)
        text, selects = selected_calls(text)
        if named or defaults or tables or inlined or selects:
            print(f"Icarus copy of {path.name}: {named} named struct patterns made positional,"
                  f" {defaults} default array patterns made foreach loops, {tables} table functions made initial"
                  f" blocks, {inlined} calls with array arguments inlined, {selects} selects of a call made casts")
        copy = target / path.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def icarus_version(iverilog):
    """Icarus 12 leaves the delayed signals of the kit's timing checks undriven, 13 drives them."""
    result = subprocess.run([iverilog, "-V"], capture_output=True, text=True)
    found = re.search(r"version (\d+)\.", result.stdout + result.stderr)
    if not found or int(found.group(1)) < 13:
        stop(f"{iverilog} is not Icarus Verilog 13 or later: {(result.stdout + result.stderr).splitlines()[:1]}")


def run(command, timeout, log, **options):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired as expired:
        log.write_text(f"{expired.stdout or ''}\n{expired.stderr or ''}")
        stop(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="build folder for the RTL copy, logs and simulation")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate a copy of the RTL whose AXI bvalid flop has no reset")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose RTL files are simulated")
    parser.add_argument("--testbench", type=Path, default=TESTBENCH, help="the reset bench")
    args = parser.parse_args()

    started = time.monotonic()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(args.design.read_text())
    files = [ROOT / name for name in design["files"]]
    for path in [*files, *KIT_MODELS, args.testbench]:
        if not path.is_file():
            stop(f"missing {path}")
    tools = {name: shutil.which(name) for name in ("iverilog", "vvp")}
    for name, path in tools.items():
        if not path:
            stop(f"{name} is not on PATH")
    icarus_version(tools["iverilog"])

    # Port set against the top level
    outputs = output_ports(ROOT / "rtl" / f"{TOP}.sv")
    unlisted = [port for port in outputs if port not in CHECKED and port not in LEFT_OUT]
    missing = [port for port in [*CHECKED, *LEFT_OUT] if port not in outputs]
    if unlisted or missing:
        stop(f"outputs neither checked nor left out: {unlisted}; listed but not outputs: {missing}")

    copies = icarus_copy(files, work / "rtl")
    if args.broken:
        copy = work / "rtl" / BROKEN_FILE
        text, count = BROKEN_LINE.subn("", copy.read_text())
        if count != 1:
            stop(f"found {count} bvalid resets to remove in {BROKEN_FILE}")
        copy.write_text(text)
        print(f"Broken copy: reset of s_axi_bvalid removed from {copy}")

    ports = work / "xcheck_ports.svh"
    lines = ["// Generated by scripts/reset_xcheck.py"]
    for index, port in enumerate(outputs):
        condition = CHECKED.get(port, "1'b1")
        lines.append(f'sample({index}, "{port}", 1\'b{int(port in CHECKED)}, {condition}, {port});')
    ports.write_text("\n".join(lines) + "\n")

    # Concurrent assertions are dropped, since Icarus cannot run them
    simulation = work / "reset_xcheck.vvp"
    simulation.unlink(missing_ok=True)
    command = [tools["iverilog"], "-g2012", "-gsupported-assertions", "-I", str(work), "-s", "reset_xcheck_tb",
               "-o", str(simulation), str(args.testbench), *map(str, copies), *map(str, KIT_MODELS)]
    result, seconds = run(command, args.timeout, work / "compile.log")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if "ifnone" not in line]
    if result.returncode != 0 or not simulation.is_file():
        print("\n".join(messages[:30]))
        stop(f"iverilog failed, see {work / 'compile.log'}")
    sensitivity = [line for line in messages if "constant selects in always_* processes" in line]
    for line in messages:
        if line not in sensitivity:
            print(f"iverilog: {line}")
    print(f"Compiled in {seconds:.1f} s, with {len(sensitivity)} notes that an always_comb is sensitive to a whole"
          f" array rather than the constant select it reads")

    result, seconds = run([tools["vvp"], "-n", str(simulation)], args.timeout, work / "simulation.log", cwd=work)
    print(f"Simulated in {seconds:.1f} s")
    verdict = None
    problems = 0
    rows = []
    for line in result.stdout.splitlines():
        found = re.match(r"port (\w+):\s*(checked|info), samples (\d+), unknown (\d+), first unknown (\S+) ns,"
                         r" last unknown (\S+) ns", line)
        if found:
            rows.append(found.groups())
        elif line.startswith(("PASS", "FAIL")):
            verdict = line
            problems += line.startswith("FAIL")
            print(line)
        elif line.startswith(("resets released", "write ", "read ")):
            print(line)
    if result.returncode != 0 or verdict is None or len(rows) != len(outputs):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        stop(f"simulation did not finish, see {work / 'simulation.log'}")

    print()
    print(f"{'port':<14} {'role':<8} {'samples':>8} {'unknown':>8} {'first X (ns)':>14} {'last X (ns)':>13}")
    bad = 0
    for name, role, samples, unknown, first, last in rows:
        first, last = ("never" if float(moment) < 0 else moment for moment in (first, last))
        print(f"{name:<14} {role:<8} {samples:>8} {unknown:>8} {first:>14} {last:>13}")
        if role == "checked" and (int(unknown) or not int(samples)):
            bad += 1
    elapsed = time.monotonic() - started
    if bad or problems:
        reason = f"{bad} control outputs unknown after reset" if bad else "the testbench reported a failure"
        print(f"reset_xcheck: FAIL, {reason} ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"reset_xcheck: PASS, {len(CHECKED)} control outputs known after reset ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
