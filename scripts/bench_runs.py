#!/usr/bin/env python3
"""Bench files, top and runs of a level, from its design description."""

import glob
import json
import os
import sys


def description(level):
    for path in (f"designs/{level}.json", "design.json"):
        if os.path.exists(path):
            with open(path) as source:
                design = json.load(source)
            if design.get("top") == level:
                return path, design
    raise SystemExit(f"FAIL: no design description with top {level} (designs/{level}.json or design.json)")


def main():
    level, out = sys.argv[1], sys.argv[2]
    path, design = description(level)
    bench = design.get("bench")
    if not bench:
        raise SystemExit(f"FAIL: {path} has no bench")
    print(f"bench {bench['top']} from {path}")

    words = []
    for folder in design.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for folder in bench.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for name, value in (bench.get("defines") or {}).items():
        words.append(f"+define+{name}={value}")
    # Models of the kit's macros and clock gate cell, which the RTL instantiates
    files = sorted(glob.glob("tb/macros/*.sv"))
    if "instance" not in bench:
        files += list(design["files"])
    for name in bench["files"]:
        if name not in files:
            files.append(name)
    for name in words + files:
        if not name.startswith("+") and not os.path.exists(name):
            raise SystemExit(f"FAIL: {name} named by {path} does not exist")

    period = design["clocks"][0]["period_ns"]
    runs = bench.get("plusargs") or [""]
    with open(f"{out}/files.f", "w") as listing:
        listing.write("\n".join(words + files) + "\n")
    with open(f"{out}/top.txt", "w") as top:
        top.write(bench["top"] + "\n")
    with open(f"{out}/runs.txt", "w") as listing:
        for plusargs in runs:
            listing.write(f"{plusargs} +period_ns={period}".strip() + "\n")
    print(f"{len(runs)} runs, {len(files)} files")


if __name__ == "__main__":
    main()
