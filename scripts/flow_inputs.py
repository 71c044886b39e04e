#!/usr/bin/env python3
"""Layout scripts that one stage of a level's flow reads."""

import os
import re
import sys

STAGES = ("floorplan", "place", "cts", "route", "final")

# Map the flow's hook variables to their stage; the first pattern that fits wins
VARIABLE_STAGES = (
    (r"MACRO|FLOORPLAN|PDN|TAPCELL|IO_CONSTRAINTS|FOOTPRINT", "floorplan"),
    (r"PLACE", "place"),
    (r"CTS", "cts"),
    (r"ROUTE", "route"),
    (r"FINAL|FILL|ABSTRACT", "final"),
)


def stage_of(variable):
    for pattern, stage in VARIABLE_STAGES:
        if re.search(pattern, variable):
            return stage
    return None


def main():
    level, stage = sys.argv[1], sys.argv[2]
    if stage not in STAGES:
        raise SystemExit(f"unknown stage {stage}")
    config = f"flow/{level}/config.mk"
    folders = ("flow/scripts", f"flow/{level}")
    files = {}
    for folder in folders:
        for root, _, names in os.walk(folder):
            for name in names:
                files.setdefault(name, os.path.join(root, name))

    # Files that the configuration names, by the stage of their variable
    wanted = {config}
    with open(config) as source:
        for line in source:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
            if not match:
                continue
            variable, value = match.groups()
            named = [files[os.path.basename(word)] for word in value.split() if os.path.basename(word) in files]
            if named and stage_of(variable) in (None, stage):
                wanted.update(named)

    # Add what those files source or read, by name
    pending = [path for path in wanted if path != config]
    while pending:
        path = pending.pop()
        with open(path, errors="replace") as source:
            text = source.read()
        for name, other in files.items():
            if other not in wanted and re.search(r"\b" + re.escape(name) + r"\b", text):
                wanted.add(other)
                pending.append(other)

    # Count every other file of the level's own folder too
    for root, _, names in os.walk(f"flow/{level}"):
        wanted.update(os.path.join(root, name) for name in names)
    print(" ".join(sorted(wanted)))


if __name__ == "__main__":
    main()
