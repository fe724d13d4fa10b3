#!/usr/bin/env python3
# run as: clock_gate_slew.py LEVEL --odb DB --spef SPEF [--tile-lib LIB] [--limit PS] [--out DIR] [--name NAME]
import argparse
import gzip
import os
import re
import subprocess
import sys

NAME = "clock_gate_slew"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts/clock_gate_slew.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SECTIONS = ("liberty", "database", "constraints", "parasitics", "pins", "end")


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def setting(level, variable, overrides):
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


def typical_liberty(level, tile_lib):
    """The typical cell Liberty and the level's own macros, the tile by its typical view."""
    overrides = [f"MXU_TILE_LIB={tile_lib}"] if tile_lib else []
    files = setting(level, "TC_NLDM_LIB_FILES", overrides) + setting(level, "ADDITIONAL_LIBS", overrides)
    if not any("_SEQ_" in os.path.basename(path) for path in files):
        fail(f"the typical library list of flow/{level}/config.mk is empty or has no flops")
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    # the kit's typical corner is 0.7 V, so a slow or fast view would stand out here
    voltages = {path: voltage(path) for path in files}
    if len(set(voltages.values())) != 1:
        odd = [f"{os.path.basename(path)} {value} V" for path, value in voltages.items()
               if value != voltages[files[0]]]
        fail(f"the Liberty files are not of one corner: {files[0]} is at {voltages[files[0]]} V, "
             f"but {', '.join(odd)}")
    return files


def parse(lines, status):
    session = {"sections": [], "pins": [], "unannotated": [], "faults": []}
    faults = session["faults"]
    for line in lines:
        if re.match(r"\[(WARNING|ERROR)|(Warning|Error)( \d+)?: ", line):
            faults.append(f"openroad: {line.strip()[:200]}")
            continue
        words = line.split()
        if not words or words[0] != "gate:":
            # the reader's and the database's own progress lines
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
            elif key == "gates":
                session["gates"] = int(rest[0])
            elif key == "unannotated":
                session["unannotated"].append((rest[0], rest[1]))
            elif key == "pin":
                name, slew, arrival, clocks, driver, master, unannotated = rest
                session["pins"].append({"name": name, "slew": float(slew), "arrival": float(arrival),
                                        "clocks": clocks, "driver": driver, "master": master,
                                        "unannotated": int(unannotated)})
            else:
                faults.append(f"unparsed line: {line.strip()[:200]}")
        except (IndexError, ValueError):
            faults.append(f"unparsed line: {line.strip()[:200]}")
    if status != 0:
        faults.append(f"openroad exited with {status}")
    return session


def judge(session):
    faults = session["faults"]
    missing = [name for name in SECTIONS if name not in session["sections"]]
    if missing:
        faults.append(f"report sections missing: {', '.join(missing)}")
    if "unit" in session and abs(session["unit"] - 1e-12) > 1e-15:
        faults.append(f"the time unit is {session['unit']:g} s, not 1 ps")
    pins = session["pins"]
    if "end" in session["sections"]:
        if not pins:
            faults.append("no clock-gate CLK pin was found")
        if session.get("gates") != len(pins):
            faults.append(f"the database has {session.get('gates')} ICG cells, but {len(pins)} CLK pins were timed")
    unclocked = [pin["name"] for pin in pins if pin["clocks"] == "-"]
    if unclocked:
        faults.append(f"{len(unclocked)} CLK pins reached by no clock: {', '.join(unclocked[:3])}")
    if session["unannotated"]:
        pin, driver = session["unannotated"][0]
        count = len({pin for pin, _ in session["unannotated"]})
        faults.append(f"{count} CLK pins have a clock net without parasitics, first {pin} behind {driver}")
    return faults


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("mxu_tile", "mxu"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="the extraction of the level's final report")
    parser.add_argument("--tile-lib", help="the tile's typical Liberty view, which the top needs")
    parser.add_argument("--sdc", help="default sdc/LEVEL.func.sdc")
    parser.add_argument("--limit", type=float, default=60.0, help="clock slew limit in ps")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the openroad session")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/clock_gate_slew"))
    parser.add_argument("--name", default=NAME, help="name on the last line")
    args = parser.parse_args()
    NAME = args.name
    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # inputs
    if args.level == "mxu" and not args.tile_lib:
        fail("the top needs the tile's typical Liberty view (--tile-lib)")
    sdc = args.sdc or f"sdc/{args.level}.func.sdc"
    for path in (args.odb, args.spef, sdc, args.tile_lib):
        if path and not os.path.isfile(path):
            fail(f"{path} does not exist")
    liberty = typical_liberty(args.level, os.path.abspath(args.tile_lib) if args.tile_lib else None)

    # session
    log = os.path.join(out, "openroad.log")
    environment = dict(os.environ, GATE_LIBERTY=" ".join(liberty), GATE_ODB=os.path.abspath(args.odb),
                       GATE_SPEF=os.path.abspath(args.spef), GATE_SDC=sdc, GATE_ROOT=ROOT)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=out,
                                    timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            fail("openroad is not installed")
    with open(log) as handle:
        session = parse(handle.read().splitlines(), status)
    faults = judge(session)

    # every pin, worst first
    pins = sorted(session["pins"], key=lambda pin: -pin["slew"])
    table = [f"{'slew ps':>8} {'arrival ps':>10}  pin  (driver, cell)"]
    for pin in pins:
        table.append(f"{pin['slew']:8.2f} {pin['arrival']:10.2f}  {pin['name']}  ({pin['driver']}, {pin['master']})")
    with open(os.path.join(out, "pins.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    for line in table:
        print(f"{NAME}: {line}")
    print(f"{NAME}: {args.level} at TT: {args.odb} with {args.spef}, limit {args.limit:g} ps; log {log}")

    for fault in faults:
        print(f"{NAME}: {fault}")
    if len(faults) == 1:
        fail(faults[0])
    if faults:
        fail(f"{len(faults)} faults; first: {faults[0]}")
    worst = pins[0]
    over = [pin for pin in pins if pin["slew"] > args.limit]
    where = f"worst {worst['slew']:.2f} ps at {worst['name']}"
    if over:
        fail(f"{len(over)} of {len(pins)} CLK pins over {args.limit:g} ps, {where}")
    print(f"{NAME}: PASS {len(pins)} CLK pins at most {args.limit:g} ps, {where}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
