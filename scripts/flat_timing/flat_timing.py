#!/usr/bin/env python3
# run as: flat_timing.py [--level flat|tile|dry] [--mode MODE...] [--corner SS|FF...] [--out DIR] [--name NAME]
import argparse
import json
import os
import re
import subprocess
import sys
import time

NAME = "flat_timing"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/flat_timing/flat_timing.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TOP = "mxu"
BLOCK = "mxu_tile"
COPIES = 8
TILE_RESULTS = f"build/{BLOCK}/results/asap7/{BLOCK}/base"
TOP_RESULTS = f"build/{TOP}/results/asap7/{TOP}/base"
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
SECTIONS = ("liberty", "link", "parasitics", "constraints", "checks", "checks_end", "setup", "hold", "tiles", "end")
NO_PATH = 1e29

# A clock gate that is held open (SE = 1 in shift) matches the condition of the kit's falling-only CLK to GCLK arc,
# which then disables the unconditional arc, so no rising edge would reach the gated flops. The condition is
# dropped from a copy of the Liberty.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def setting(level, variable):
    platform = os.path.join(FLOW_HOME, "platforms/asap7")
    command = ["make", "-s", "--no-print-directory", "-f", "scripts/flow/print.mk",
               f"CONFIG=flow/{level}/config.mk {platform}/config.mk", f"PLATFORM_DIR={platform}",
               f"FLOW_HOME={FLOW_HOME}", f"VARIABLE={variable}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"could not read {variable} of flow/{level}/config.mk: {result.stderr.strip()[-300:]}")
    return result.stdout.split()


def liberty(corner, out):
    """The corner's cell and SRAM Liberty of both levels, without the tile's own views."""
    files = []
    for level in (BLOCK, TOP):
        for path in setting(level, CORNER_LISTS[corner]) + setting(level, "ADDITIONAL_LIBS"):
            if os.path.basename(path).startswith(BLOCK):
                continue
            if path not in files:
                files.append(path)
    if not any("_SEQ_" in path for path in files):
        fail(f"the {corner} library list of the flow configurations is empty or has no flops")
    mended = []
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        if not path.endswith(".lib") or "_SEQ_" not in path:
            mended.append(path)
            continue
        with open(path) as handle:
            text = handle.read()
        text, count = GATE_CONDITION.subn(r"\1", text)
        if "clock_gating_integrated_cell" in text and count == 0:
            fail(f"{path} has clock gates but not the arc condition that flat_timing.py removes")
        copy = os.path.join(out, "liberty", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text)
        mended.append(copy)
    return mended


def run_session(label, out, variables, threads, timeout):
    folder = os.path.join(out, label)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "sta.log")
    environment = dict(os.environ, FLAT_OUT=folder, FLAT_ROOT=ROOT, **variables)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", SCRIPT],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=folder,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            fail("sta is not installed")
    with open(log) as handle:
        lines = handle.read().splitlines()
    return parse(label, lines, status, log, time.time() - start)


def parse(label, lines, status, log, seconds):
    session = {"label": label, "log": log, "seconds": seconds, "sections": [], "copies": {}, "references": {},
               "checks": {}, "check_items": [], "unconstrained": [], "unannotated": [], "partial": [],
               "worst": {}, "paths": {"setup": [], "hold": []}, "tiles": {}, "faults": []}
    faults = session["faults"]
    for line in lines:
        words = line.split()
        if re.match(r"(Warning|Error)( \d+)?: ", line):
            faults.append(f"sta: {line.strip()[:200]}")
            continue
        if not words or words[0] != "flat:" or len(words) < 2:
            faults.append(f"unparsed line: {line.strip()[:200]}")
            continue
        key, rest = words[1], words[2:]
        try:
            if key == "section":
                session["sections"].append(rest[0])
            elif key == "error":
                faults.append("sta stopped: " + " ".join(rest))
            elif key == "libraries":
                session["libraries"] = int(rest[0])
            elif key == "unit":
                session["unit"] = float(rest[0])
            elif key == "cells":
                session["cells"], session["unmapped"] = int(rest[0]), int(rest[2])
            elif key == "copy":
                session["copies"][rest[0]] = int(rest[2])
            elif key == "copies":
                session["copy_count"] = int(rest[0])
            elif key == "annotation":
                session["annotation"] = dict(zip(rest[0::2], map(int, rest[1::2])))
            elif key == "unannotated":
                session["unannotated"].append(rest[0])
            elif key == "partial":
                session["partial"].append(rest[0])
            elif key == "reference":
                session["references"][rest[0]] = rest[1]
            elif key == "clocks":
                session["clocks"] = int(rest[0])
            elif key == "check":
                session["checks"][rest[0]] = int(rest[1])
            elif key == "check_item":
                session["check_items"].append((rest[0], rest[1]))
            elif key == "unconstrained":
                session["unconstrained"].append((rest[0], rest[1]))
            elif key == "worst":
                session["worst"][rest[0]] = {"slack": float(rest[1]), "tns": float(rest[3]), "failing": int(rest[5])}
            elif key == "path":
                session["paths"][rest[0]].append({"slack": float(rest[1]), "role": rest[2], "start": rest[3],
                                                  "end": rest[4]})
            elif key == "tile":
                copy, side, kind = rest[0], rest[1], rest[2]
                entry = None if rest[3] == "none" else {"slack": float(rest[3]), "start": rest[4], "end": rest[5]}
                session["tiles"].setdefault(copy, {})[(side, kind)] = entry
            else:
                faults.append(f"unparsed line: {line.strip()[:200]}")
        except (IndexError, ValueError):
            faults.append(f"unparsed line: {line.strip()[:200]}")
    if status != 0:
        faults.append(f"sta exited with {status}")
    return session


def judge(session, expected_copies, annotated):
    """The faults of one session, on top of what parse found, and its negative slacks."""
    faults = session["faults"]
    slack = []
    missing = [name for name in SECTIONS if name not in session["sections"]]
    if missing:
        faults.append(f"report sections missing: {', '.join(missing)}")
    if "unit" in session and abs(session["unit"] - 1e-12) > 1e-15:
        faults.append(f"the time unit is {session['unit']:g} s, not 1 ps")
    if session.get("unmapped"):
        faults.append(f"{session['unmapped']} leaf cells have no Liberty cell")
    if "copy_count" in session:
        sizes = set(session["copies"].values())
        if session["copy_count"] != expected_copies:
            faults.append(f"{session['copy_count']} copies of {BLOCK} linked, not {expected_copies}")
        elif expected_copies and (len(sizes) != 1 or 0 in sizes):
            faults.append(f"the copies of {BLOCK} differ in size or are empty: {sorted(sizes)}")
    annotation = session.get("annotation")
    if annotated and annotation is None and "parasitics" in session["sections"]:
        faults.append("no annotation summary")
    if annotated and annotation:
        if annotation.get("unexplained") or annotation.get("partial"):
            shown = (session["unannotated"] + session["partial"])[:3]
            faults.append(f"{annotation.get('unexplained')} drivers without parasitics and {annotation.get('partial')} "
                          f"partly annotated: {', '.join(shown)}")
    if "clocks" in session and len(session["references"]) < session["clocks"]:
        faults.append(f"{session['clocks']} clocks but {len(session['references'])} port references: "
                      "the SDC did not measure the propagated clock")
    inside = [f"{clock} at {pin}" for clock, pin in sorted(session["references"].items())
              if pin.split("/")[0] in session["copies"]]
    if inside:
        faults.append(f"port delays count from a register of a tile copy ({', '.join(inside)}), where sign-off "
                      "counts them from the top's own registers")
    for kind, number in session["checks"].items():
        if not kind.startswith("unconstrained_endpoint") and number:
            items = [name for what, name in session["check_items"] if what == kind][:3]
            faults.append(f"check_setup: {number} {kind.replace('_', ' ')}: {', '.join(items)}")
    open_ends = [name for name, why in session["unconstrained"] if why == "open"]
    if open_ends:
        faults.append(f"{len(open_ends)} unconstrained endpoints that no constant explains: {', '.join(open_ends[:3])}")
    for word in ("setup", "hold"):
        worst = session["worst"].get(word)
        if "end" in session["sections"] and worst is None:
            faults.append(f"no worst {word} slack")
        elif worst and worst["slack"] >= NO_PATH:
            faults.append(f"no {word} path is timed")
        elif worst and worst["slack"] < 0:
            path = session["paths"][word][0] if session["paths"][word] else None
            where = f", {path['start']} to {path['end']}" if path else ""
            slack.append(f"{word} slack {worst['slack']:.2f} ps, {worst['failing']} endpoints fail, "
                         f"TNS {worst['tns']:.1f} ps{where}")
    if expected_copies:
        wanted = {copy: ["internal"] for copy in session["copies"]} | {"all": ["entering", "leaving"]}
    else:
        wanted = {"alone": ["internal", "entering", "leaving"]}
    for copy, kinds in wanted.items() if "tiles" in session["sections"] else ():
        absent = [f"{side} {kind}" for side in ("max", "min") for kind in kinds
                  if (side, kind) not in session["tiles"].get(copy, {})]
        if absent:
            faults.append(f"the tile section lacks {copy}: {', '.join(absent)}")
            break
    return faults, slack


def tile_worst(session, side, kind):
    """(slack, copy) of the worst path of a kind over all copies, or None."""
    found = []
    for copy, entries in session["tiles"].items():
        entry = entries.get((side, kind))
        if entry and copy == "all":
            inside = entry["end"] if kind == "entering" else entry["start"]
            found.append((entry["slack"], inside.split("/")[0]))
        elif entry:
            found.append((entry["slack"], copy))
    return min(found) if found else None


def signoff_figures(path):
    if not path or not os.path.isfile(path):
        return None
    try:
        with open(path) as handle:
            return json.load(handle).get("figures", {})
    except (OSError, ValueError):
        return None


def show(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("flat", "tile", "dry"), default="flat",
                        help="flat: both levels with parasitics; tile: the tile alone; dry: linking trial, no pass")
    parser.add_argument("--mode", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", nargs="+", choices=sorted(CORNER_LISTS), default=["SS", "FF"])
    parser.add_argument("--tile-netlist", default=f"{TILE_RESULTS}/6_final.v")
    parser.add_argument("--tile-spef", default=f"{TILE_RESULTS}/6_final.spef")
    parser.add_argument("--top-netlist", help=f"default {TOP_RESULTS}/6_final.v, or build/{TOP}/synth.v for dry")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the top's constraints of a mode, instead of sdc/mxu.MODE.sdc")
    parser.add_argument("--tile-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the tile's constraints of a mode, instead of sdc/mxu_tile.MODE.sdc")
    parser.add_argument("--tile-report", default=f"build/signoff/{BLOCK}/report.json",
                        help="the tile's sign-off report, for its own slack figures")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/flat_timing"))
    parser.add_argument("--name", default=NAME, help="name on the last line")
    args = parser.parse_args()
    NAME = args.name
    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # inputs
    overrides = {"top": {}, "tile": {}}
    for kind, entries in (("top", args.sdc), ("tile", args.tile_sdc)):
        for entry in entries:
            mode, _, path = entry.partition("=")
            if not path:
                fail(f"an SDC is given as MODE=FILE, not {entry}")
            overrides[kind][mode] = path
    dry = args.level == "dry"
    top_netlist = args.top_netlist or (f"build/{TOP}/synth.v" if dry else f"{TOP_RESULTS}/6_final.v")
    needed = [args.tile_netlist]
    if args.tile_spef or not dry:
        needed.append(args.tile_spef)
    if args.level != "tile":
        needed.append(top_netlist)
    if args.level == "flat":
        needed.append(args.top_spef)
    for mode in args.mode:
        needed.append(overrides["tile"].get(mode, f"sdc/{BLOCK}.{mode}.sdc"))
        if args.level != "tile":
            needed.append(overrides["top"].get(mode, f"sdc/{TOP}.{mode}.sdc"))
    for path in needed:
        if not os.path.isfile(path):
            target = next((f" (make {level}-finish)" for level in (BLOCK, TOP) if path.startswith(f"build/{level}/")), "")
            fail(f"{path} does not exist{target}")
    if dry:
        print(f"{NAME}: DRY RUN: {top_netlist} linked with {args.tile_netlist}, the top without parasitics")

    # sessions, one corner and one design each
    figures = signoff_figures(args.tile_report)
    if figures is None:
        print(f"{NAME}: {args.tile_report} is not there or unreadable, so the tiles are compared with the tile "
              "timed alone only")
    results = []
    failures = []
    for corner in args.corner:
        libraries = " ".join(liberty(corner, out))
        for mode in args.mode:
            tile_spef = os.path.abspath(args.tile_spef) if args.tile_spef else ""
            alone = {"FLAT_LIBERTY": libraries, "FLAT_NETLISTS": os.path.abspath(args.tile_netlist),
                     "FLAT_TOP": BLOCK, "FLAT_BLOCK": BLOCK, "FLAT_TOP_SPEF": tile_spef, "FLAT_BLOCK_SPEF": "",
                     "FLAT_SDC": overrides["tile"].get(mode, f"sdc/{BLOCK}.{mode}.sdc"), "FLAT_PATHS": str(args.paths)}
            sessions = [("tile", alone, 0, bool(tile_spef))]
            if args.level != "tile":
                flat = dict(alone, FLAT_NETLISTS=f"{os.path.abspath(args.tile_netlist)} {os.path.abspath(top_netlist)}",
                            FLAT_TOP=TOP, FLAT_TOP_SPEF="" if dry else os.path.abspath(args.top_spef),
                            FLAT_BLOCK_SPEF=tile_spef, FLAT_SDC=overrides["top"].get(mode, f"sdc/{TOP}.{mode}.sdc"))
                sessions.insert(0, ("flat", flat, COPIES, not dry))
            row = {"mode": mode, "corner": corner}
            for kind, variables, copies, annotated in sessions:
                label = f"{kind}_{mode}_{corner}"
                session = run_session(label, out, variables, args.threads, args.timeout)
                faults, slack = judge(session, copies, annotated)
                row[kind] = session
                report(label, session, args.paths)
                if not annotated:
                    print(f"{NAME}: {label}: dry run, parasitics not judged "
                          f"({session.get('annotation', {}).get('unexplained', 0)} drivers without)")
                if dry and kind == "flat":
                    for text in slack:
                        print(f"{NAME}: {label}: dry run, not judged: {text}")
                else:
                    faults += slack
                for fault in faults:
                    print(f"{NAME}: {label}: {fault}")
                    failures.append(f"{label}: {fault}")
            compare(row, figures)
            results.append(row)

    write_summary(out, args, results, top_netlist)
    print(f"{NAME}: summary in {os.path.join(out, 'summary.txt')}")
    if failures:
        fail(f"{len(failures)} faults; first: {failures[0]}")
    if dry:
        print(f"{NAME}: DRY RUN, not a pass: the top is {top_netlist} without parasitics")
        sys.exit(2)
    print(f"{NAME}: PASS")


def report(label, session, count):
    worst = session["worst"]
    if "setup" in worst and "hold" in worst:
        print(f"{NAME}: {label}: setup {worst['setup']['slack']:.2f} ps ({worst['setup']['failing']} failing), "
              f"hold {worst['hold']['slack']:.2f} ps ({worst['hold']['failing']} failing), "
              f"{session.get('cells', 0)} cells, {session['seconds']:.0f} s")
    reasons = {}
    for _, why in session["unconstrained"]:
        reasons[why] = reasons.get(why, 0) + 1
    if reasons:
        print(f"{NAME}: {label}: unconstrained endpoints: "
              + ", ".join(f"{number} {why.replace('_', ' ')}" for why, number in sorted(reasons.items())))
    for word in ("setup", "hold"):
        for path in session["paths"][word][:count]:
            print(f"{NAME}: {label}: {word} {path['slack']:9.2f} ps  {path['start']} -> {path['end']}")


def compare(row, figures):
    """The tiles' hold in the flat design against the tile timed alone and its own sign-off."""
    flat, alone = row.get("flat"), row.get("tile")
    key = f"hold_slack_{row['mode']}_{row['corner']}_ns"
    own = figures.get(key) * 1000 if figures and isinstance(figures.get(key), (int, float)) else None
    row["signoff_hold"] = own
    for kind in ("internal", "entering", "leaving"):
        flat_value = tile_worst(flat, "min", kind) if flat else None
        alone_value = tile_worst(alone, "min", kind) if alone else None
        row[f"hold_{kind}"] = (flat_value, alone_value)
        words = []
        if flat:
            where = f" at {flat_value[1]}" if flat_value else ""
            words.append(f"{show(flat_value and flat_value[0])} ps flat{where}")
        words.append(f"{show(alone_value and alone_value[0])} ps alone")
        if flat_value and alone_value:
            words.append(f"{flat_value[0] - alone_value[0]:+.2f} ps")
        print(f"{NAME}: {row['mode']} {row['corner']}: tile hold, {kind} paths: {', '.join(words)}")
    copies = [(copy, entries.get(("min", "internal"))) for copy, entries in (flat or {"tiles": {}})["tiles"].items()
              if copy != "all"]
    if copies:
        print(f"{NAME}: {row['mode']} {row['corner']}: internal hold by copy: "
              + ", ".join(f"{copy.split('.')[0]} {show(entry and entry['slack'])}" for copy, entry in copies))
    if own is not None:
        print(f"{NAME}: {row['mode']} {row['corner']}: the tile's own sign-off gives hold {own:.2f} ps ({key})")


def write_summary(out, args, results, top_netlist):
    lines = [f"level {args.level}: tile {args.tile_netlist}, {args.tile_spef}"]
    if args.level != "tile":
        lines.append(f"top {top_netlist}, {args.top_spef if args.level == 'flat' else 'no parasitics'}")
    lines.append("worst slack in ps; tile hold columns are paths inside the tiles (flat and alone)")
    head = f"{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'tile hold':>10} {'alone':>9} {'sign-off':>9} " \
           f"{'entering':>9} {'leaving':>9}"
    lines.append(head)
    for row in results:
        main = row.get("flat") or row.get("tile")
        setup = main["worst"].get("setup", {}).get("slack")
        hold = main["worst"].get("hold", {}).get("slack")
        internal, alone = row["hold_internal"]
        entering, leaving = row["hold_entering"][0], row["hold_leaving"][0]
        if args.level == "tile":
            internal, entering, leaving = alone, row["hold_entering"][1], row["hold_leaving"][1]
        lines.append(f"{row['mode']:6} {row['corner']:6} {show(setup):>9} {show(hold):>9} "
                     f"{show(internal[0] if internal else None):>10} {show(alone[0] if alone else None):>9} "
                     f"{show(row['signoff_hold']):>9} {show(entering[0] if entering else None):>9} "
                     f"{show(leaving[0] if leaving else None):>9}")
    if args.level == "dry":
        lines.append("DRY RUN: not a sign-off result")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
