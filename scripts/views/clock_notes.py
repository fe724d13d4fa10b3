#!/usr/bin/env python3
# run as: clock_notes.py [TOP_BUILD] [TILE_BUILD] [--out DIR] [--jobs N] [--timeout SECONDS]
import argparse
import concurrent.futures
import gzip
import math
import os
import re
import statistics
import subprocess
import sys

NAME = "notes-clocks"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/views/clock_notes.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = (("SS", "WC", "slow"), ("TT", "TC", "typical"), ("FF", "BC", "fast"))
SECTIONS = ("liberty", "database", "constraints", "signoff", "nominal", "end")
TILE = "mxu_tile"


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def setting(level, variable, overrides=()):
    platform = os.path.join(FLOW_HOME, "platforms/asap7")
    command = ["make", "-s", "--no-print-directory", "-f", "scripts/flow/print.mk",
               f"CONFIG=flow/{level}/config.mk {platform}/config.mk", f"PLATFORM_DIR={platform}",
               f"FLOW_HOME={FLOW_HOME}", f"VARIABLE={variable}", *overrides]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"could not read {variable} of flow/{level}/config.mk: {result.stderr.strip()[-300:]}")
    return result.stdout.split()


def voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if found:
                return float(found.group(1))
    fail(f"{path} has no nom_voltage")


def liberty(level, prefix, tile_view=None):
    """The corner's cell libraries and, for the top, the SRAM and the tile's view of the same corner."""
    files = setting(level, f"{prefix}_NLDM_LIB_FILES")
    if tile_view:
        files += setting(level, "ADDITIONAL_LIBS", [f"MXU_TILE_LIB={tile_view}"])
    if not any("_SEQ_" in os.path.basename(path) for path in files):
        fail(f"the {prefix} library list of flow/{level}/config.mk is empty or has no flops")
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    # the SRAM has a typical view only, so the tile's view is held to the flops' corner
    if tile_view:
        cells = voltage(next(path for path in files if "_SEQ_" in os.path.basename(path)))
        if voltage(tile_view) != cells:
            fail(f"{tile_view} is at {voltage(tile_view)} V, but the {prefix} cells at {cells} V")
    return files


def parse(lines, status):
    session = {"sections": [], "arrivals": [], "ports": [], "references": [], "unannotated": [], "faults": []}
    faults = session["faults"]
    for line in lines:
        if re.match(r"\[(WARNING|ERROR)|(Warning|Error)( \d+)?: ", line):
            faults.append(f"openroad: {line.strip()[:200]}")
            continue
        words = line.split()
        if not words or words[0] != "notes:":
            if re.match(r"\[INFO (ODB|STA)-\d+\]", line) or not line.strip():
                continue
            faults.append(f"unparsed line: {line.strip()[:200]}")
            continue
        key, rest = words[1] if len(words) > 1 else "", words[2:]
        try:
            if key == "section":
                session["sections"].append(rest[0])
            elif key == "error":
                faults.append("openroad stopped: " + " ".join(rest))
            elif key == "unit":
                session["unit"] = float(rest[0])
            elif key in ("macros", "clocks"):
                session[key] = int(rest[0])
            elif key == "unannotated":
                session["unannotated"].append(rest[0])
            elif key == "reference":
                session["references"].append((rest[0], rest[1]))
            elif key == "arrival":
                frame, kind, clocks, pin, late, early = rest
                if late == "-" or early == "-":
                    faults.append(f"{pin} has no {frame} arrival")
                    continue
                session["arrivals"].append({"frame": frame, "kind": kind, "clock": clocks, "pin": pin,
                                            "late": float(late), "early": float(early)})
            elif key == "port":
                direction, port, side, pin = rest
                session["ports"].append({"direction": direction, "port": port, "side": side, "pin": pin})
            else:
                faults.append(f"unparsed line: {line.strip()[:200]}")
        except (IndexError, ValueError):
            faults.append(f"unparsed line: {line.strip()[:200]}")
    if status != 0:
        faults.append(f"openroad exited with {status}")
    missing = [name for name in SECTIONS if name not in session["sections"]]
    if missing:
        faults.append(f"report sections missing: {', '.join(missing)}")
    if "unit" in session and abs(session["unit"] - 1e-12) > 1e-15:
        faults.append(f"the time unit is {session['unit']:g} s, not 1 ps")
    if session["unannotated"]:
        faults.append(f"{len(session['unannotated'])} drivers with loads have no parasitics, "
                      f"first {session['unannotated'][0]}")
    unclocked = [entry["pin"] for entry in session["arrivals"] if entry["clock"] == "-" or "," in entry["clock"]]
    if unclocked:
        faults.append(f"{len(unclocked)} register clock pins have no clock or several, first {unclocked[0]}")
    return session


def run_session(label, out, variables, timeout):
    log = os.path.join(out, f"{label}.log")
    environment = dict(os.environ, NOTES_ROOT=ROOT, NOTES_TILE=TILE, **variables)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=out,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = "missing: openroad is not installed"
    with open(log) as handle:
        session = parse(handle.read().splitlines(), status)
    session["log"] = log
    return session


def times(session, frame, kind, clock=None):
    return {entry["pin"]: entry for entry in session["arrivals"]
            if entry["frame"] == frame and entry["kind"] == kind and (clock is None or entry["clock"] == clock)}


def insertion(entry):
    return entry["late"]


def middle(entry):
    return (entry["late"] + entry["early"]) / 2


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def measure(corner, top, tile, faults):
    """The figures of one corner from its top and tile sessions."""
    figures = {}
    for clock in ("clk", "aclk"):
        registers = times(top, "nominal", "register", clock)
        if not registers:
            faults.append(f"{corner}: the top has no {clock} register")
            return None
        figures[clock] = sorted((insertion(entry), pin) for pin, entry in registers.items())
    tile_pins = sorted((insertion(entry), pin) for pin, entry in times(top, "nominal", "tile", "clk").items())
    tile_registers = [insertion(entry) for entry in times(tile, "nominal", "register", "clk").values()]
    if not tile_pins or not tile_registers:
        faults.append(f"{corner}: {len(tile_pins)} tile clock pins, {len(tile_registers)} tile registers")
        return None
    figures["tile_pins"] = tile_pins
    figures["tile_own"] = tile_registers
    pin_low, pin_mean, pin_high = spread([time for time, _ in tile_pins])
    own_low, own_mean, own_high = spread(tile_registers)
    figures["tile"] = (pin_low + own_low, pin_mean + own_mean, pin_high + own_high)

    # Sign-off's port reference is the mean, midway between early and late, of every top register of the clock,
    # with the derates. The spread is that of the registers that capture each input's worst paths and launch each
    # output's, which the session names by their clock and their data output pin.
    figures["ports"] = {}
    for clock in ("clk", "aclk"):
        registers = {pin.rsplit("/", 1)[0]: entry for pin, entry in times(top, "signoff", "register", clock).items()}
        mean = statistics.fmean(middle(entry) for entry in registers.values())
        found = {entry["pin"].rsplit("/", 1)[0] for entry in top["ports"]} & set(registers)
        if not found:
            faults.append(f"{corner}: no {clock} register is on a port path")
            return None
        worst = max(found, key=lambda instance: abs(middle(registers[instance]) - mean))
        figures["ports"][clock] = (mean, len(found), middle(registers[worst]) - mean, registers[worst]["pin"])
    return figures


def report(results, top_dir, tile_dir):
    lines = [f"Clock figures of {top_dir} with {tile_dir}, from scripts/views/clock_notes.py", ""]
    clk = {corner: figures["clk"] for corner, figures in results.items()}
    aclk = {corner: figures["aclk"] for corner, figures in results.items()}
    tiles = {corner: len(figures["tile_own"]) for corner, figures in results.items()}
    copies = {corner: len(figures["tile_pins"]) for corner, figures in results.items()}
    first = next(iter(results))

    def triple(values):
        return " / ".join(f"{value:.0f}" for value in values) + " ps"

    header = (f"``clk`` to top registers", f"``clk`` to tile registers", "``s_axi_aclk`` to registers")
    counts = (f"({len(clk[first]):,}), min/mean/max", f"({copies[first]} x {tiles[first]:,}), min/mean/max",
              f"({len(aclk[first])}), min/mean/max")
    rows = [(corner, triple(spread([time for time, _ in clk[corner]])), triple(results[corner]["tile"]),
             triple(spread([time for time, _ in aclk[corner]]))) for corner in results]
    widths = [max(len(row[index]) for row in rows + [("corner",) + header, ("",) + counts])
              for index in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines += ["Insertion delay (flow extraction, functional constraints without derates):", "", rule]
    lines.append(" ".join(text.ljust(width) for text, width in zip(("corner",) + header, widths)).rstrip())
    lines.append(" ".join(text.ljust(width) for text, width in zip(("",) + counts, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]

    for corner, figures in results.items():
        registers = figures["clk"]
        low, mean, high = spread([time for time, _ in registers])
        pins = [time for time, _ in figures["tile_pins"]]
        own = figures["tile_own"]
        aclk_mean = statistics.fmean(time for time, _ in figures["aclk"])
        aclk_low, _, aclk_high = spread([time for time, _ in figures["aclk"]])
        tile_low, tile_mean, tile_high = figures["tile"]
        lines += [
            f"{corner} clk to top registers ({len(registers)}): min {low:.1f} / mean {mean:.1f} / max {high:.1f} ps",
            f"{corner} earliest top register: {registers[0][1]} at {registers[0][0]:.1f} ps, "
            f"{registers[1][0] - registers[0][0]:.1f} ps before the next earliest",
            f"{corner} next earliest top register: {registers[1][1]} at {registers[1][0]:.1f} ps",
            f"{corner} clk to tile registers ({len(pins)} x {len(own)}): min {tile_low:.1f} / mean {tile_mean:.1f} / "
            f"max {tile_high:.1f} ps",
            f"{corner} top tree at the tiles' clock pins: {min(pins):.1f} to {max(pins):.1f} ps",
            f"{corner} added inside a tile: {min(own):.1f} to {max(own):.1f} ps (mean {statistics.fmean(own):.1f})",
            f"{corner} s_axi_aclk to registers ({len(figures['aclk'])}): min {aclk_low:.1f} / mean {aclk_mean:.1f} / "
            f"max {aclk_high:.1f} ps",
            f"{corner} mean s_axi_aclk minus mean clk (top registers): {aclk_mean - mean:.1f} ps",
        ]
        for clock in ("clk", "aclk"):
            reference, count, offset, worst = figures["ports"][clock]
            lines.append(f"{corner} {clock} mean arrival with derates (port reference): {reference:.1f} ps; "
                         f"{count} port registers, farthest {worst} at {offset:+.2f} ps")
        lines.append("")

    # a bound is rounded up, and the s_axi_aclk one covers every corner
    def bound(corner, clock):
        return math.ceil(abs(results[corner]["ports"][clock][2]) * 10 - 1e-9) / 10

    clk_bounds = {corner: bound(corner, "clk") for corner in results}
    aclk_bound = max(bound(corner, "aclk") for corner in results)
    others = ", ".join(f"{clk_bounds[corner]:.1f} ps at {corner}" for corner in list(results)[1:])
    lines.append(f"Port registers: the clk ones within {clk_bounds[first]:.1f} ps of the mean at {first} ({others}), "
                 f"and the s_axi_aclk ones within {aclk_bound:.1f} ps.")
    return lines


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("top", nargs="?", default="build/mxu", help="the top's build folder")
    parser.add_argument("tile", nargs="?", default="build/mxu_tile", help="the tile's build folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/clock_notes"))
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
    parser.add_argument("--name", default=NAME, help="name on the last line")
    args = parser.parse_args()
    NAME = args.name
    top_dir = os.path.abspath(args.top)
    tile_dir = os.path.abspath(args.tile)
    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # inputs
    top_odb = os.path.join(top_dir, "final.odb")
    top_spef = os.path.join(top_dir, "results/asap7/mxu/base/6_final.spef")
    tile_odb = os.path.join(tile_dir, "final.odb")
    tile_spef = os.path.join(tile_dir, "results/asap7/mxu_tile/base/6_final.spef")
    views = {view: os.path.join(tile_dir, f"mxu_tile_{view}.lib") for _, _, view in CORNERS}
    for path in (top_odb, top_spef, tile_odb, tile_spef, *views.values(), "sdc/mxu.func.sdc",
                 "sdc/mxu_tile.func.sdc"):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # sessions, the top's first because they take longest
    jobs = []
    for corner, prefix, view in CORNERS:
        jobs.append((f"mxu_{corner}", {"NOTES_LIBERTY": " ".join(liberty("mxu", prefix, views[view])),
                                      "NOTES_ODB": top_odb, "NOTES_SPEF": top_spef, "NOTES_SDC": "sdc/mxu.func.sdc",
                                      "NOTES_PORTS": "1"}))
    for corner, prefix, view in CORNERS:
        jobs.append((f"mxu_tile_{corner}", {"NOTES_LIBERTY": " ".join(liberty("mxu_tile", prefix)),
                                           "NOTES_ODB": tile_odb, "NOTES_SPEF": tile_spef,
                                           "NOTES_SDC": "sdc/mxu_tile.func.sdc", "NOTES_PORTS": "0"}))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {label: pool.submit(run_session, label, out, variables, args.timeout) for label, variables in jobs}
        sessions = {label: future.result() for label, future in futures.items()}

    faults = []
    for label, session in sessions.items():
        faults += [f"{label}: {fault} (see {session['log']})" for fault in session["faults"]]
    results = {}
    if not faults:
        for corner, _, _ in CORNERS:
            figures = measure(corner, sessions[f"mxu_{corner}"], sessions[f"mxu_tile_{corner}"], faults)
            if figures:
                results[corner] = figures
    if faults:
        for fault in faults:
            print(f"{NAME}: {fault}")
        fail(faults[0] if len(faults) == 1 else f"{len(faults)} faults; first: {faults[0]}")

    for line in report(results, top_dir, tile_dir):
        print(line)
    print(f"{NAME}: PASS {len(sessions)} sessions; logs in {out}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
