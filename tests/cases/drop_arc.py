#!/usr/bin/env python3
"""Copy a folder of views with the first timing arc of each Liberty view removed."""
import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    path = os.path.join(source, name)
    if not os.path.isfile(path):
        continue
    if not name.endswith(".lib"):
        shutil.copy(path, os.path.join(target, name))
        continue
    text = open(path).read()
    start = re.search(r"\btiming\s*\(\s*\)\s*\{", text)
    if not start:
        sys.exit(f"{path}: no timing group")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    open(os.path.join(target, name), "w").write(text[:start.start()] + text[index + 1:])
