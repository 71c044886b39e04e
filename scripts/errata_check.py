#!/usr/bin/env python3
"""Erratum runs against their listed checks."""

import argparse
import os
import sys

TIME_OUT = 124


def errata_keys(path):
    keys = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


# Judge one run from its exit status and log: it must end on one BENCH FAIL
# line that holds the words of its listed check
def judge(status_path, log_path, check):
    if not os.path.exists(status_path) or not os.path.exists(log_path):
        return "did not run"
    with open(status_path) as source:
        status = int(source.read().strip() or -1)
    with open(log_path, errors="replace") as source:
        lines = [line.rstrip("\n") for line in source]
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    passes = [line for line in lines if line.strip() == "BENCH PASS"]
    if status == TIME_OUT:
        return "timed out"
    if passes and not fails:
        return "passed, so the erratum is no longer shown and the list is stale"
    if not fails:
        return f"ended without a verdict, exit {status}"
    if status != 0:
        return f"exit {status} after {fails[0]}"
    if len(fails) > 1 or passes:
        return f"more than one verdict, first {fails[0]}"
    if check not in fails[0]:
        return f"failed at another check: {fails[0]}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with errata.txt and each run's log and status")
    parser.add_argument("--errata", default="tb/errata")
    options = parser.parse_args()

    listing = os.path.join(options.folder, "errata.txt")
    if not os.path.exists(listing):
        print(f"FAIL: no list of erratum runs in {listing}")
        return 1
    with open(listing) as source:
        runs = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    if not runs:
        print("FAIL: no erratum run listed, so there is nothing to check")
        return 1
    keys = errata_keys(options.errata) if os.path.exists(options.errata) else set()

    problems = []
    for number, run in enumerate(runs, start=1):
        if len(run) != 3:
            problems.append(f"run {number}: unreadable line in {listing}")
            continue
        bench, plusargs, check = run
        test = next((word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")), "")
        name = f"{bench}/{test}"
        problem = judge(os.path.join(options.folder, f"run{number}.status"),
                        os.path.join(options.folder, f"run{number}.log"), check)
        if name not in keys:
            problem = problem or f"no row {name} in {options.errata}"
        if problem:
            print(f"run {number}: {name}: {problem}")
            problems.append(f"{name}: {problem}")
        else:
            print(f"run {number}: {name}: fails at its listed check, as expected")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print(f"PASS: all {len(runs)} erratum runs fail at their listed checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
