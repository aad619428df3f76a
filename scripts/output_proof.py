#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from mutant_proof import ports, ungate, declare  # noqa: E402

# A mutant that changes only one continuous assignment of an output keeps
# every register of the original, so the copy's expression is read over the
# original's own signals and compared with the output, on one set of state.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, type=pathlib.Path)
    parser.add_argument("--gate", required=True, type=pathlib.Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--with", dest="others", nargs="*", default=[])
    parser.add_argument("--environment", type=pathlib.Path)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    gold_text = (arguments.gold / f"{arguments.module}.sv").read_text()
    gate_text = (arguments.gate / f"{arguments.module}.sv").read_text()
    pattern = re.compile(rf"^\s*assign\s+{arguments.output}\s*=(.*?);", re.S | re.M)
    if re.sub(pattern, "", gold_text) != re.sub(pattern, "", gate_text):
        sys.exit(f"the copy changes more than the assignment of {arguments.output}")
    expression = pattern.search(gate_text)[1]
    found = ports(gold_text, arguments.module)
    inputs = {name for direction, _, name, _ in found if direction == "input"}
    expression = re.sub(r"(?<![\w'.])([A-Za-z_]\w*)\b(?!')",
                        lambda match: match[1] if match[1] in inputs else f"gold.{match[1]}", expression)

    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "gold.sv").write_text(re.sub(rf"\bmodule\s+{arguments.module}\b", f"module gold_{arguments.module}", ungate(gold_text)))
    files = ["gold.sv"]
    for other in arguments.others:
        (work / f"{other}.sv").write_text(ungate((arguments.gold / f"{other}.sv").read_text()))
        files.append(f"{other}.sv")
    lines = ["module wrap ("]
    lines.append(",\n".join(f"  input {declare(packed, name, count)}" for direction, packed, name, count in found if direction == "input"))
    lines.append(");")
    connections = [f".{name}({name})" if direction == "input" else f".{name}()" for direction, _, name, _ in found]
    lines.append(f"  gold_{arguments.module} gold (" + ", ".join(connections) + ");")
    lines.append("  logic started = 1'b0;")
    lines.append("  always @(posedge clk) started <= 1'b1;")
    if arguments.environment:
        lines.append(arguments.environment.read_text())
    lines.append("  always @* begin")
    lines.append("    if (!started) assume (!rst_n);")
    lines.append(f"    assert (gold.{arguments.output} == ({expression.strip()}));")
    lines.append("  end")
    lines.append("endmodule")
    (work / "wrap.sv").write_text("\n".join(lines) + "\n")
    files.append("wrap.sv")
    (work / "proof.sby").write_text("\n".join([
        "[options]", "mode prove", "depth 4", "",
        "[engines]", "smtbmc yices", "",
        "[script]", f"read_slang {' '.join(files)} --top wrap", "prep -top wrap", "flatten", "memory_map",
        "setundef -undriven -init -zero", "setundef -zero", "",
        "[files]", *files, ""]))
    try:
        output = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True,
                                timeout=arguments.seconds).stdout
    except subprocess.TimeoutExpired:
        output = f"PROOF TIMEOUT after {arguments.seconds} s\n"
    (work / "proof.out").write_text(output)
    status = "PASS" if re.search(r"DONE \(PASS", output) else "FAIL" if re.search(r"DONE \(FAIL", output) else "UNDECIDED"
    for line in output.split("\n"):
        if "summary" in line or "DONE" in line:
            print(line)
    print(f"PROOF {status} {arguments.module}.{arguments.output}")
    return {"PASS": 0, "FAIL": 1}.get(status, 2)


if __name__ == "__main__":
    sys.exit(main())
