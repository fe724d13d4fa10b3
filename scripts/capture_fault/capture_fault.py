#!/usr/bin/env python3
# run as: capture_fault.py [--out DIR] [--name NAME] [--old-test-enable]
import argparse
import glob
import os
import re
import subprocess
import sys
import time

NAME = "capture_fault"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
TILE = os.path.join(ROOT, "rtl/mxu_tile.sv")
BENCH = os.path.join(ROOT, "scripts/capture_fault/capture_bench.sv")
FAULT_COLUMN = 5

WEIGHT_ENABLE = re.compile(r"(mxu_clock_gate u_weight_gate \(\s*\.clk\(clk\),\s*\.enable\()([^\n]*)(\),\n)")
MODULE = re.compile(r"^module mxu_tile\b", re.M)
TEST_ENABLE = ".test_enable(scan_en)"
SUMMARY = re.compile(r"^capture_bench: (\d+) cycles compared, (\d+) steps, (\d+) weight loads, "
                     r"column (\d+) differs in (\d+), other columns differ in (\d+), (\d+) unknown$", re.M)


class CheckError(Exception):
    pass


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    return path


def replace_once(pattern, replacement, text, what):
    text, count = pattern.subn(replacement, text)
    if count != 1:
        raise CheckError(f"found {what} {count} times in {TILE}, not once")
    return text


def old_test_enable(text):
    """Every gate's test enable tied high, as in capture with the gates on test_mode."""
    gates = len(re.findall(r"^\s*mxu_clock_gate\s+\w+\s*\(", text, flags=re.M))
    count = text.count(TEST_ENABLE)
    if gates == 0 or count != gates:
        raise CheckError(f"found {count} test enables on scan_en for {gates} clock gates in {TILE}")
    return text.replace(TEST_ENABLE, ".test_enable(1'b1)")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/capture_fault"))
    parser.add_argument("--name", default=NAME, help="name on the last line")
    parser.add_argument("--old-test-enable", action="store_true",
                        help="tie every gate's test enable high in both tiles, which must hide the fault")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the build and for the simulation")
    args = parser.parse_args()
    NAME = args.name
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("mxu_tile.sv", "mxu_tile_faulty.sv", "capture.vvp", "compile.log", "simulation.log"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    with open(need(TILE)) as handle:
        text = handle.read()
    models = glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_SEQ_RVT_*.v"))
    if len(models) != 1:
        raise CheckError(f"found {len(models)} sequential cell model files in {CELL_MODELS}, not 1")

    # the gates on test_mode, in both tiles
    good = TILE
    if args.old_test_enable:
        text = old_test_enable(text)
        good = os.path.join(out, "mxu_tile.sv")
        with open(good, "w") as handle:
            handle.write(text)
        print(f"{NAME}: every gate's test enable tied high in both tiles")

    # column 5's weight gate enable stuck at 0 in a renamed copy
    faulty_text = replace_once(WEIGHT_ENABLE, rf"\g<1>4'(column) == 4'd{FAULT_COLUMN} ? 1'b0 : (\g<2>)\g<3>", text,
                               "the enable of u_weight_gate")
    faulty_text = replace_once(MODULE, "module mxu_tile_faulty", faulty_text, "module mxu_tile")
    faulty = os.path.join(out, "mxu_tile_faulty.sv")
    with open(faulty, "w") as handle:
        handle.write(faulty_text)
    print(f"{NAME}: column {FAULT_COLUMN}'s weight gate enable stuck at 0 in {faulty}")

    # build and run
    start = time.time()
    executable = os.path.join(out, "capture.vvp")
    sources = [need(os.path.join(ROOT, "rtl/mxu_pkg.sv")), need(os.path.join(ROOT, "rtl/mxu_clock_gate.sv")),
               good, faulty, need(BENCH), models[0]]
    compile_log = os.path.join(out, "compile.log")
    run(["iverilog", "-g2012", "-o", executable, "-s", "capture_bench",
         f"-Pcapture_bench.FAULT_COLUMN={FAULT_COLUMN}", *sources], compile_log, args.timeout)

    # Icarus before version 13 leaves the delayed nets of the kit's timing checks undriven, and every gate then
    # stays unknown.
    with open(compile_log) as handle:
        if re.search(r"delayed signal \S+ will not be driven", handle.read()):
            raise CheckError(f"iverilog leaves the clock gate model's delayed nets undriven (log {compile_log})")

    log = os.path.join(out, "simulation.log")
    run(["vvp", "-n", executable], log, args.timeout)
    os.remove(executable)
    with open(log) as handle:
        output = handle.read()
    for line in re.findall(r"^capture_bench: cycle .*$", output, flags=re.M):
        print(f"{NAME}: {line.split(': ', 1)[1]}")
    summary = SUMMARY.findall(output)
    if len(summary) != 1:
        raise CheckError(f"the bench printed no summary (log {log})")
    compared, steps, loads, column, differing, mismatched, unknown = (int(value) for value in summary[0])
    print(f"{NAME}: {compared} cycles compared over {steps} steps and {loads} weight loads in "
          f"{time.time() - start:.0f} s")
    print(f"{NAME}: column {column} differs in {differing} cycles, the other columns in {mismatched}, "
          f"{unknown} unknown values")

    problems = []
    if compared == 0 or steps == 0 or loads == 0:
        problems.append("the bench compared nothing")
    if unknown:
        problems.append(f"{unknown} unknown partial sums")
    if mismatched:
        problems.append(f"columns other than {column} differ in {mismatched} cases")
    if differing == 0:
        problems.append(f"column {column} never differs, so the stuck enable is not seen in capture")
    if problems:
        fail(", ".join(problems))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail(str(error))
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
