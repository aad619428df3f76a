#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Groups and attributes that carry power. The macros' power comes from the
# sign-off configuration alone, so the timing views must not add their own.
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError(f"unbalanced group at offset {start}")


def strip_power(text):
    pattern = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    pieces = []
    position = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        pieces.append(text[position:match.start()])
        position = end
        if text.startswith("\n", position):
            position += 1
    pieces.append(text[position:])
    text = "".join(pieces)
    for name in POWER_ATTRIBUTES:
        text = re.sub(r"^[ \t]*%s\s*:[^;]*;[ \t]*\n" % name, "", text, flags=re.M)
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: macro_views.py OUTPUT_DIR LIBERTY...")
    output_dir = Path(sys.argv[1])
    output_dir.mkdir(parents=True, exist_ok=True)
    for source in map(Path, sys.argv[2:]):
        text = strip_power(source.read_text())
        left = [name for name in POWER_GROUPS[:2] + POWER_ATTRIBUTES if re.search(r"\b%s\b" % name, text)]
        if left:
            sys.exit(f"{source.name}: power data left after stripping: {', '.join(left)}")
        (output_dir / source.name).write_text(text)
        print(f"{source.name}: written without power tables")


if __name__ == "__main__":
    main()
