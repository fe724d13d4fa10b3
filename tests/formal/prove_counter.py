#!/usr/bin/env python3
# run as: prove_counter.py [--out DIR] [--name NAME]

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]
TIME_LIMIT = 25

ADDER = "        high <= high + 16'd1;\n"
MUTANT = "        high <= {high[15:11], 1'b0, high[9:0]} + 16'd1;\n"
VALUE_ASSERT = "assert (value == reference);"
ASSERTIONS = 2
ASSUMPTIONS = 2

name = "check-formal"


def fail(message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)


def assert_line():
    lines = (HERE / "mxu_counter_formal.sv").read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if VALUE_ASSERT in line]
    if len(found) != 1:
        fail(f"expected one '{VALUE_ASSERT}' in mxu_counter_formal.sv, found {len(found)}")
    return found[0]


def prove(label, counter_text, out):
    folder = out / label
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "mxu_counter.sv").write_text(counter_text)
    for source in ["mxu_counter_formal.sv", "mxu_counter.sby"]:
        shutil.copy(HERE / source, folder)

    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", "mxu_counter.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"{label}: no verdict within {TIME_LIMIT} s")
    except OSError as error:
        fail(f"{label}: sby did not start ({error})")
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (folder / "sby.log").write_text(log)

    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    if not done:
        fail(f"{label}: sby gave no verdict (log {folder / 'sby.log'})")

    # a model without its assertions would pass anything
    model = folder / "mxu_counter" / "model" / "design_smt2.smt2"
    if not model.is_file():
        fail(f"{label}: no model at {model}")
    text = model.read_text()
    asserts = len(re.findall(r"^; yosys-smt2-assert ", text, re.M))
    assumes = len(re.findall(r"^; yosys-smt2-assume .*mxu_counter_formal\.sv", text, re.M))
    if asserts != ASSERTIONS or assumes != ASSUMPTIONS:
        fail(f"{label}: the model holds {asserts} assertions and {assumes} assumptions of the wrapper, "
             f"expected {ASSERTIONS} and {ASSUMPTIONS}")
    return done[-1], seconds, log, folder


def read_trace(path):
    codes = {}
    current = {}
    snapshots = []
    scope = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes[words[3]] = ".".join(scope[1:] + [words[4]])
        elif words[0].startswith("#"):
            snapshots.append(dict(current))
        elif re.fullmatch(r"b[01]+", words[0]) and len(words) == 2 and words[1] in codes:
            current[codes[words[1]]] = int(words[0][1:], 2)
        elif len(words) == 1 and words[0][0] in "01" and words[0][1:] in codes:
            current[codes[words[0][1:]]] = int(words[0][0])
    snapshots.append(current)

    # smt_step numbers the steps
    steps = {}
    for snapshot in snapshots:
        if "smt_step" in snapshot:
            steps.setdefault(snapshot["smt_step"], snapshot)
    return steps


def main():
    global name
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "formal")
    parser.add_argument("--name", default=name)
    args = parser.parse_args()
    name = args.name

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        fail(f"missing tool: {', '.join(missing)}")
    line = assert_line()

    counter = (ROOT / "rtl" / "mxu_counter.sv").read_text()
    if counter.count(ADDER) != 1:
        fail(f"expected the upper adder line '{ADDER.strip()}' once in rtl/mxu_counter.sv, "
             f"found it {counter.count(ADDER)} times")

    # the counter as written
    (status, seconds, log, folder) = prove("counter", counter, args.out)
    if status != "PASS" or "returned pass for induction" not in log or "returned pass for basecase" not in log:
        fail(f"counter: proof ended {status}, expected a proof by k-induction (log {folder / 'sby.log'})")
    print(f"{name}: PASS mxu_counter value equals the reference count, proved by k-induction in {seconds:.1f} s")

    # the surviving mutant: bit 10 of the upper adder's input stuck at 0
    (status, seconds, log, folder) = prove("mutant_high10", counter.replace(ADDER, MUTANT), args.out)
    if status != "FAIL":
        fail(f"mutant_high10: proof ended {status}, expected a counterexample (log {folder / 'sby.log'})")
    failed = re.search(r"failed assertion \S+ at mxu_counter_formal\.sv:(\d+)\.\S* step (\d+)", log)
    trace = folder / "mxu_counter" / "engine_0" / "trace.vcd"
    if failed is None or int(failed.group(1)) != line or not trace.is_file():
        fail(f"mutant_high10: the proof failed for another reason than value against reference "
             f"(log {folder / 'sby.log'})")
    step = int(failed.group(2))
    states = read_trace(trace)
    wanted = ["u_counter.high", "u_counter.carry", "u_counter.low", "u_counter.value", "reference"]
    if any(signal not in states.get(0, {}) or signal not in states.get(step, {}) for signal in wanted):
        fail(f"mutant_high10: the counterexample {trace} lacks {', '.join(wanted)} at step 0 or {step}")
    first = states[0]
    last = states[step]
    if first["u_counter.carry"] and first["u_counter.low"] != 0:
        fail(f"mutant_high10: the counterexample starts outside the invariant ({trace})")
    if last["u_counter.value"] == last["reference"]:
        fail(f"mutant_high10: value equals reference at step {step} of the counterexample ({trace})")
    print(f"{name}: PASS mutant_high10 refuted in {seconds:.1f} s: from high {first['u_counter.high']:#06x} "
          f"carry {first['u_counter.carry']} low {first['u_counter.low']:#06x}, value "
          f"{last['u_counter.value']:#010x} against {last['reference']:#010x} at step {step} ({trace})")
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
