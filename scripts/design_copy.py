#!/usr/bin/env python3
"""Write a design description whose RTL, bench and model are patched copies."""
import argparse
import json
import os
import sys


def moved(path, folder, prefixes):
    for prefix in prefixes:
        if path.startswith(prefix + "/"):
            copy = os.path.join(folder, path)
            if not os.path.isfile(copy):
                raise SystemExit(f"design_copy: {copy} does not exist")
            return copy
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--folder", required=True, help="folder that holds the copies of rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefixes = ("rtl", "tb")
    design["files"] = [moved(path, args.folder, prefixes) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.folder, prefixes) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.folder, prefixes)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
