#!/usr/bin/env python3
# run as: xreset.py [--rtl DIR] [--tile-netlist FILE [--top-netlist FILE]] [--out DIR] [--name NAME]
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

NAME = "xreset"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
SRAM_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x128.sv")
BENCH = os.path.join(ROOT, "scripts/reset_xcheck/xreset_bench.sv")

# reset falls this long after a rising edge of aclk: just after and just before each clk edge
PHASES = (0.25, 0.75, 1.25, 1.75)
READY = (0, 1)


class CheckError(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    return path


def rvt_copy(path, out):
    """A copy of a netlist with every cell on the kit's RVT model, which is the only flavour the kit models."""
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL|R)\b", r"\1_ASAP7_75t_R", text, flags=re.M)
    copy = os.path.join(out, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def simulate(label, sources, out, timeout):
    """Compile once, then one run per phase and ready value; returns the report lines."""
    work = os.path.join(out, label)
    os.makedirs(work, exist_ok=True)
    executable = os.path.join(work, "xreset.vvp")
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-o", executable, "-s", "xreset_bench", *sources],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"{label}: iverilog exited with {result.returncode} (log {compile_log})")

    def one(phase, ready):
        log = os.path.join(work, f"phase{phase}_ready{ready}.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(["vvp", "-n", executable, f"+phase={phase}", f"+ready={ready}"],
                                        stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"{label}: phase {phase} ready {ready} timed out after {timeout} s"
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("xreset_bench:")]
        summary = [line for line in lines if re.search(r"phase \S+ ns, ready \d, \d+ unknown$", line)]
        if result.returncode != 0 or len(summary) != 1:
            return None, f"{label}: phase {phase} ready {ready} did not finish (log {log})"
        unknown = int(summary[0].split()[-2])
        return unknown, [line for line in lines if line not in summary]

    runs = [(phase, ready) for phase in PHASES for ready in READY]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda run: one(*run), runs))
    os.remove(executable)
    report = []
    for (phase, ready), (unknown, detail) in zip(runs, results):
        if unknown is None:
            raise CheckError(detail)
        first = f", first: {detail[0].split(': ', 1)[1]}" if detail else ""
        report.append((unknown, f"{label}: reset falls {phase} ns after aclk, ready inputs {ready}: "
                                f"{unknown} unknown samples{first}"))
    return report


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ in the design file list")
    parser.add_argument("--tile-netlist", help="synthesized mxu_tile netlist, simulated inside the mxu RTL")
    parser.add_argument("--top-netlist", help="synthesized mxu netlist, simulated with --tile-netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/xreset"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    parser.add_argument("--name", default=NAME, help="name on the last line")
    args = parser.parse_args()
    NAME = args.name
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(need(os.path.join(ROOT, "design.json"))) as handle:
        files = json.load(handle)["files"]
    rtl = [need(os.path.join(args.rtl, os.path.relpath(path, "rtl"))) for path in files]
    models = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
    if len(models) != 5:
        raise CheckError(f"found {len(models)} cell model files in {CELL_MODELS}, not 5")
    common = [need(BENCH), need(SRAM_MODEL), *models]

    configurations = [("rtl", rtl + common)]
    if args.tile_netlist:
        tile = rvt_copy(args.tile_netlist, out)
        configurations.append(("tile_netlist", [path for path in rtl if not path.endswith("/mxu_tile.sv")]
                               + [tile] + common))
        if args.top_netlist:
            top = rvt_copy(args.top_netlist, out)
            configurations.append(("top_netlist", [top, tile] + common))
    elif args.top_netlist:
        raise CheckError("--top-netlist needs --tile-netlist")

    failures = 0
    for label, sources in configurations:
        start = time.time()
        report = simulate(label, sources, out, args.timeout)
        for unknown, line in report:
            print(f"{NAME}: {'ok  ' if unknown == 0 else 'FAIL'} {line}")
            failures += unknown > 0
        print(f"{NAME}: {label} took {time.time() - start:.0f} s")
    runs = len(configurations) * len(PHASES) * len(READY)
    if failures:
        fail(f"{failures} of {runs} runs have an unknown handshake output after reset")
    print(f"{NAME}: {runs} runs of {', '.join(label for label, _ in configurations)}, every handshake output known")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
