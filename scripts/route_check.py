#!/usr/bin/env python3
"""Routing check of a level's final layout against the pending list."""

import argparse
import json
import re
import sys

LAYOUT_FIGURES = ("unrouted_nets", "unconnected_supply_pins", "illegal_macros", "macros")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: can't read {path}: {error}")


def metric(data, key, path):
    if key not in data:
        raise SystemExit(f"FAIL: {path} has no {key}")
    return data[key]


def read_layout(path):
    figures = {}
    done = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+) (-?\d+)$", line.strip())
            if match and match.group(1) in LAYOUT_FIGURES:
                figures[match.group(1)] = int(match.group(2))
            if line.strip() == "ROUTE CHECK DONE":
                done = True
    if not done:
        raise SystemExit(f"FAIL: {path} did not finish")
    missing = [name for name in LAYOUT_FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"FAIL: {path} has no {', '.join(missing)}")
    return figures


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, text = line.strip().partition(" ")
                rows.setdefault(key, []).append(text.strip())
    return rows


# A row's figure opens its text, as a number with the item's unit (none for a
# count), and holds the run's figure when the two agree to the row's decimals
FIGURE = r"(-?(?:\d{1,3}(?:,\d{3})+|\d+)(?:\.\d+)?)"


def row_figure(text, unit):
    pattern = FIGURE + (r"\s*" + re.escape(unit) if unit else "") + r"(?=[\s,;:]|$)"
    match = re.match(pattern, text)
    return match.group(1).replace(",", "") if match else None


def holds(written, value):
    places = len(written.partition(".")[2])
    return f"{value:.{places}f}" == written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--route-metrics", required=True)
    parser.add_argument("--final-metrics", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    route = read_json(arguments.route_metrics)
    final = read_json(arguments.final_metrics)
    layout = read_layout(arguments.layout)
    pending = pending_rows(arguments.pending)

    # Each figure with its unit and the bar it must meet
    checks = [
        ("drc", "router DRC violations", "",
         metric(route, "detailedroute__route__drc_errors", arguments.route_metrics), lambda value: value == 0),
        ("antenna", "nets that break the antenna rule", "",
         metric(route, "detailedroute__antenna__violating__nets", arguments.route_metrics), lambda value: value == 0),
        ("unrouted", "unrouted nets", "", layout["unrouted_nets"], lambda value: value == 0),
        ("supply", "unconnected supply pins", "", layout["unconnected_supply_pins"], lambda value: value == 0),
        ("macros", "illegal macros", "", layout["illegal_macros"], lambda value: value == 0),
        ("setup", "worst setup slack (ps)", "ps",
         metric(final, "finish__timing__setup__ws", arguments.final_metrics), lambda value: value >= 0),
        ("hold", "worst hold slack (ps)", "ps",
         metric(final, "finish__timing__hold__ws", arguments.final_metrics), lambda value: value >= 0),
        ("slew", "slew limit violations", "",
         metric(final, "finish__timing__drv__max_slew", arguments.final_metrics), lambda value: value == 0),
        ("capacitance", "load limit violations", "",
         metric(final, "finish__timing__drv__max_cap", arguments.final_metrics), lambda value: value == 0),
        ("fanout", "fanout limit violations", "",
         metric(final, "finish__timing__drv__max_fanout", arguments.final_metrics), lambda value: value == 0),
    ]

    failed = 0
    print(f"route check of {arguments.level}, {layout['macros']} macros")
    for name, text, unit, value, passes in checks:
        key = f"route:{arguments.level}:{name}"
        note = ""
        if passes(value):
            verdict = "PASS"
        elif key not in pending:
            verdict = "FAIL"
        else:
            figures = [row_figure(row, unit) for row in pending[key]]
            shown = ", ".join(f"{figure} {unit}".strip() if figure else "no figure" for figure in figures)
            if None in figures:
                verdict = "FAIL"
                note = f", and a row of {key} opens with no figure {'in ' + unit if unit else 'as a count'}"
            elif any(holds(figure, value) for figure in figures):
                verdict = "OPEN"
                note = f", listed as {shown} under {key}"
            else:
                verdict = "FAIL"
                note = f", listed as {shown} under {key}, which is not the figure measured"
        failed += verdict == "FAIL"
        print(f"{verdict}: {text} {value}{note}")
    if failed:
        print(f"ROUTE CHECK FAILED: {failed} figures off their bars and not pending with that figure")
        return 1
    print("ROUTE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
