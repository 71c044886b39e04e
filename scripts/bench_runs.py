#!/usr/bin/env python3
"""Bench files, top and runs of a level, from its design description."""

import glob
import json
import os
import sys

# Benches of the project's own that deposit into the design or build it at another
# way count, so they stay out of the design description that the sign-off checks read.
# A bench's defines go into its own file list only.
OWN_BENCHES = {
    "sf_bank": [
        {"top": "sf_bank_saturation_tb", "files": ["tb/sf_bank_saturation_tb.sv"], "plusargs": ["+start_below=3"]},
        {"top": "sf_bank_error_tb", "files": ["model/sf_bank_model.sv", "tb/sf_bank_error_tb.sv"],
         "plusargs": ["+test=single +seed=1", "+test=double +seed=2", "+test=triple +seed=3",
                      "+test=two_ways +seed=4", "+test=history +seed=5", "+test=count_once +seed=6",
                      "+test=write_back_all +seed=9", "+test=history_expiry +seed=10",
                      "+test=victim_corrected +seed=11", "+test=corrected_poisoned +seed=12",
                      "+test=many_corrected +seed=13", "+test=next_cycle +seed=14",
                      "+test=update_stream +seed=15", "+test=corrected_stream +seed=16"]},
        {"top": "sf_bank_burst_tb", "files": ["model/sf_bank_model.sv", "tb/sf_bank_burst_tb.sv"],
         "plusargs": ["+test=stages +seed=1", "+test=clusters +seed=2", "+test=errors +seed=3", "+test=random +seed=4"]},
        {"top": "sf_bank_six_ways_tb", "defines": {"SF_WAYS": 6},
         "files": ["model/sf_bank_model.sv", "tb/sf_bank_tb.sv", "tb/sf_bank_six_ways_tb.sv"],
         "plusargs": ["+test=rrpv_halves +seed=1", "+test=random +seed=2", "+test=collide +seed=3",
                      "+test=misses +seed=4", "+test=promotion +seed=5", "+test=victims +seed=6",
                      "+test=errors +seed=7", "+test=way_disable +seed=8", "+test=sampler +seed=9",
                      "+test=reset +seed=10", "+test=pipeline +seed=11"]},
    ],
}

# Runs of the level's bench or its own benches that show an erratum of the
# design as built. Each must fail at the check whose words are given, and make
# errata-LEVEL passes only while every one of them does. It fails when none is
# listed.
ERRATA = {
    "sf_bank": [],
    "sf_slice": [],
}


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
    with open(f"{out}/{bench['top']}.f", "w") as listing:
        listing.write("\n".join(words + files) + "\n")
    with open(f"{out}/top.txt", "w") as top:
        top.write(bench["top"] + "\n")
    with open(f"{out}/runs.txt", "w") as listing:
        for plusargs in runs:
            listing.write(f"{plusargs} +period_ns={period}".strip() + "\n")
    print(f"{len(runs)} runs, {len(files)} files")

    # List each own bench's files and runs, a run a line after the bench's top
    own_runs = []
    for own in OWN_BENCHES.get(level, []):
        own_files = sorted(glob.glob("tb/macros/*.sv")) + list(design["files"]) + own["files"]
        for name in own_files:
            if not os.path.exists(name):
                raise SystemExit(f"FAIL: {name} of bench {own['top']} does not exist")
        own_words = list(words)
        for name, value in (own.get("defines") or {}).items():
            own_words.append(f"+define+{name}={value}")
        with open(f"{out}/{own['top']}.f", "w") as listing:
            listing.write("\n".join(own_words + own_files) + "\n")
        for plusargs in own["plusargs"]:
            own_runs.append(f"{own['top']} {plusargs} +period_ns={period}")
    with open(f"{out}/own_runs.txt", "w") as listing:
        listing.write("".join(line + "\n" for line in own_runs))
    if own_runs:
        print(f"{len(own_runs)} runs of the project's own benches")

    # List each erratum run with the words of its failing check, tab separated
    tops = {own["top"] for own in OWN_BENCHES.get(level, [])} | {bench["top"]}
    errata = []
    for erratum in ERRATA.get(level, []):
        if erratum["top"] not in tops:
            raise SystemExit(f"FAIL: erratum run of {erratum['top']}, which is no bench of {level}")
        errata.append(f"{erratum['top']}\t{erratum['plusargs']} +period_ns={period}\t{erratum['check']}")
    with open(f"{out}/errata.txt", "w") as listing:
        listing.write("".join(line + "\n" for line in errata))
    if errata:
        print(f"{len(errata)} erratum runs")


if __name__ == "__main__":
    main()
