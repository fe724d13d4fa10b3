#!/usr/bin/env python3
# run as: ir_total.py [--tile REPORT] [--top REPORT] [--limit PERCENT] [--name NAME]
import argparse
import json
import os
import re
import sys

NAME = "ir_total"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ("VDD", "VSS")
# the text of a drop item, e.g. "0.77123 % (at most 1), 5.4 mV at u_cell (12.5, 40.3)"
DROP = re.compile(r"^(?P<share>[-+0-9.eE]+) % \(at most (?P<bar>[-+0-9.eE]+)\), (?P<millivolts>[-+0-9.eE]+) mV at ")


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def drops(path, top):
    """{rail: (percent of the supply, millivolts, the level's own bar in percent, where)} of one sign-off report."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} is not readable JSON: {error}")
    if report.get("top") != top:
        fail(f"{path} is a report of {report.get('top')!r}, not of {top}")
    if report.get("early"):
        fail(f"{path} is an early run, which has no IR figures")
    if "ir" in report.get("not_run", []):
        fail(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        if rail not in RAILS:
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: the {rail} drop has no figure ({item.get('status')}: {item.get('text')})")
        where = item["text"][match.end():]
        found[rail] = (float(match["share"]), float(match["millivolts"]), float(match["bar"]), where)
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"{path} has no drop figure for {', '.join(missing)}")
    return found, report


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff/mxu_tile/report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/mxu/report.json"))
    parser.add_argument("--limit", type=float, default=3.0, help="static drop of both levels together, percent")
    parser.add_argument("--name", default=NAME, help="name on the last line")
    args = parser.parse_args()
    NAME = args.name

    tile, tile_report = drops(args.tile, "mxu_tile")
    top, top_report = drops(args.top, "mxu")
    print(f"{NAME}: mxu_tile from {args.tile} ({tile_report.get('verdict')}), "
          f"mxu from {args.top} ({top_report.get('verdict')})")

    # the drops add only for the tile layout that the top was analysed with
    failures = []
    layouts = [{path: digest for path, digest in report.get("inputs", {}).items()
                if path.endswith("mxu_tile/final.gds")} for report in (tile_report, top_report)]
    shared = layouts[0].keys() & layouts[1].keys()
    if not shared:
        print(f"{NAME}: note: the reports do not both name the tile's GDS, so their tile layouts are not compared")
    elif any(layouts[0][path] != layouts[1][path] for path in shared):
        failures.append("the top's report was made with another tile GDS than the tile's report")
    for rail in RAILS:
        lines = []
        for level, figures in (("mxu_tile", tile), ("mxu", top)):
            share, millivolts, bar, where = figures[rail]
            state = "within" if share <= bar else "over"
            lines.append(f"{level} {share:.3f}% ({millivolts:.3g} mV at {where}), {state} its share of {bar:g}%")
        total = tile[rail][0] + top[rail][0]
        print(f"{NAME}: {rail}: " + "; ".join(lines))

        # The shares add only at one supply; the levels' figures give each its supply.
        supplies = [figures[rail][1] / figures[rail][0] / 10 for figures in (tile, top) if figures[rail][0] > 0]
        if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > 0.05 * max(supplies):
            failures.append(f"{rail}: the levels were analysed at {supplies[0]:.3f} V and {supplies[1]:.3f} V")
        shares = tile[rail][2] + top[rail][2]
        if shares > args.limit:
            failures.append(f"{rail}: the shares {tile[rail][2]:g}% and {top[rail][2]:g}% exceed {args.limit:g}%")
        state = "within" if total <= args.limit else "over"
        print(f"{NAME}: {rail}: total {total:.3f}%, {state} the limit of {args.limit:g}%")
        if total > args.limit:
            failures.append(f"{rail} drops {total:.3f}% in all, over {args.limit:g}%")

    if failures:
        fail("; ".join(failures))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
