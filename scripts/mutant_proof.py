#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*((?:\[[^\]]+\]\s*)*)[,)]?\s*(?://.*)?$")


def ports(text, module):
    header = re.search(rf"module\s+{module}\b.*?\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {module}")
    found = []
    for line in header[0].split("\n"):
        match = PORT.match(line)
        if match:
            direction, packed, name, unpacked = match.groups()
            count = int(re.search(r"\d+", unpacked)[0]) if unpacked.strip() else 0
            found.append((direction, packed.strip(), name, count))
    return found


# A clock gate becomes a load enable on the core clock, the same in both
# copies, so the proof needs a single clock.
GATE = re.compile(r"svb_clock_gate\s+\w+\s*\((.*?)\);", re.S)


def ungate(text):
    for match in list(GATE.finditer(text)):
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match[1]))
        enable = f"(({pins['enable'].strip()}) || ({pins['test_enable'].strip()}))"
        text = text.replace(match[0], "")
        text = re.sub(rf"@\(posedge\s+{pins['gated_clk'].strip()}\)", f"@(posedge {pins['clk'].strip()}) if ({enable})", text)
    return text


def declare(packed, name, count):
    return f"logic {packed} {name}" + (f" [{count}]" if count else "")


def miter(module, found, environment):
    inputs = [port for port in found if port[0] == "input"]
    outputs = [port for port in found if port[0] == "output"]
    lines = ["module miter ("]
    lines.append(",\n".join(f"  input {declare(packed, name, count)}" for _, packed, name, count in inputs))
    lines.append(");")
    for side in ("gold", "gate"):
        for _, packed, name, count in outputs:
            lines.append(f"  {declare(packed, f'{side}_{name}', count)};")
    for side in ("gold", "gate"):
        connections = [f".{name}({name})" for _, _, name, _ in inputs]
        connections += [f".{name}({side}_{name})" for _, _, name, _ in outputs]
        lines.append(f"  {side}_{module} {side} (" + ", ".join(connections) + ");")
    lines.append("  logic started = 1'b0;")
    lines.append("  always @(posedge clk) started <= 1'b1;")
    lines.append(environment)
    lines.append("  always @* begin")
    lines.append("    if (!started) assume (!rst_n);")
    for _, _, name, count in outputs:
        for element in (range(count) if count else [None]):
            index = "" if element is None else f"[{element}]"
            lines.append(f"    assert (gold_{name}{index} == gate_{name}{index});")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, type=pathlib.Path, help="RTL folder of the original")
    parser.add_argument("--gate", required=True, type=pathlib.Path, help="RTL folder of the mutated copy")
    parser.add_argument("--module", required=True)
    parser.add_argument("--with", dest="others", nargs="*", default=[], help="modules the unit instantiates")
    parser.add_argument("--environment", type=pathlib.Path, help="module text with the assumptions on the unit's inputs")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = []
    for side, folder in (("gold", arguments.gold), ("gate", arguments.gate)):
        text = (folder / f"{arguments.module}.sv").read_text()
        text = re.sub(rf"\bmodule\s+{arguments.module}\b", f"module {side}_{arguments.module}", ungate(text))
        (work / f"{side}.sv").write_text(text)
        files.append(f"{side}.sv")
    for other in arguments.others:
        (work / f"{other}.sv").write_text(ungate((arguments.gold / f"{other}.sv").read_text()))
        files.append(f"{other}.sv")
    environment = arguments.environment.read_text() if arguments.environment else ""
    found = ports((work / "gold.sv").read_text(), f"gold_{arguments.module}")
    (work / "miter.sv").write_text(miter(arguments.module, found, environment))
    files.append("miter.sv")

    (work / "proof.sby").write_text("\n".join([
        "[options]", "mode prove", f"depth {arguments.depth}", "",
        "[engines]", arguments.engine, "",
        "[script]", f"read_slang {' '.join(files)} --top miter", "prep -top miter", "flatten", "memory_map", "setundef -undriven -init -zero", "setundef -zero", "opt -full", "techmap", "opt -full", "setundef -zero", "",
        "[files]", *files, ""]))
    try:
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True, timeout=arguments.seconds)
        output = done.stdout
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nPROOF TIMEOUT after {arguments.seconds} s\n"
    (work / "proof.out").write_text(output)
    status = "PASS" if re.search(r"DONE \(PASS", output) else "FAIL" if re.search(r"DONE \(FAIL", output) else "UNDECIDED"
    for line in output.split("\n"):
        if "summary" in line or "DONE" in line:
            print(line)
    print(f"PROOF {status} {arguments.module}")
    return {"PASS": 0, "FAIL": 1}.get(status, 2)


if __name__ == "__main__":
    sys.exit(main())
