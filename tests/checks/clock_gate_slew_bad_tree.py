#!/usr/bin/env python3
# Bad inputs for scripts/clock_gate_slew.py: the tile before its clock tree, where the clk port drives every clock
# pin through one unbuffered net, which must fail on slew, and the same tile with the clk net left out of its
# parasitics, which must fail because the pins cannot be judged. The parasitics are estimated from the placement.
# run as: clock_gate_slew_bad_tree.py PLACED_TILE [--out DIR]
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import clock_gate_slew  # noqa: E402

NAME = "clock_gate_slew_bad_tree"
CHECK = os.path.join(ROOT, "scripts/clock_gate_slew.py")
ESTIMATE = """
foreach lib {{{LIBERTY}}} {{ read_liberty $lib }}
read_db {DESIGN}
set ::env(PLATFORM_DIR) {PLATFORM}
source {ROOT}/flow/mxu_tile/rc.tcl
estimate_parasitics -placement -spef_file {SPEF}
"""


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def check(label, design, parasitics, out):
    """The check's status and its lines, with the last one printed."""
    log = os.path.join(out, f"{label}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, CHECK, "mxu_tile", "--odb", design, "--spef", parasitics,
                                 "--out", os.path.join(out, label), "--name", label],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    print(f"{NAME}: {lines[-1] if lines else label + ': (no output)'}")
    return result.returncode, lines, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed database of mxu_tile, before its clock tree")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/selftest/clock_gate_slew"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    design = os.path.abspath(args.design)
    if not os.path.isfile(design):
        fail(f"{design} does not exist (make mxu_tile-place)")

    # parasitics estimated from the placement
    clock_gate_slew.NAME = NAME
    liberty = clock_gate_slew.typical_liberty("mxu_tile", None)
    parasitics = os.path.join(out, "mxu_tile.spef")
    script = os.path.join(out, "estimate.tcl")
    with open(script, "w") as handle:
        handle.write(ESTIMATE.format(LIBERTY=" ".join(liberty), DESIGN=design, ROOT=ROOT, SPEF=parasitics,
                                     PLATFORM=os.path.join(clock_gate_slew.FLOW_HOME, "platforms/asap7")))
    with open(os.path.join(out, "estimate.log"), "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=out, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(parasitics):
        fail(f"no parasitics were estimated (log {os.path.join(out, 'estimate.log')})")

    # the unbuffered tree
    status, lines, log = check("clock_gate_slew_unbuffered", design, parasitics, out)
    if status == 0:
        fail("an unbuffered clock net passed")
    last = re.match(r"clock_gate_slew_unbuffered: FAIL (\d+) of (\d+) CLK pins over 60 ps", lines[-1] if lines else "")
    if not last:
        fail(f"the unbuffered tree failed for another reason (log {log})")
    pins = [line for line in lines if re.search(r"  \S+/CLK  \(", line)]
    by_port = [line for line in pins if line.endswith("(clk, port)")]
    if not pins or len(by_port) != len(pins) or last[1] != last[2]:
        fail(f"the database has a clock tree: {len(pins) - len(by_port)} of {len(pins)} pins are not driven by the "
             f"clk port (log {log})")

    # no parasitics on the clk net
    with open(parasitics) as handle:
        text, count = re.subn(r"^\*D_NET clk .*?^\*END\n", "", handle.read(), flags=re.M | re.S)
    if count != 1:
        fail(f"expected one clk net in {parasitics}, found {count}")
    stripped = os.path.join(out, "mxu_tile_without_clk.spef")
    with open(stripped, "w") as handle:
        handle.write(text)
    status, lines, log = check("clock_gate_slew_unannotated", design, stripped, out)
    if status == 0:
        fail("pins on a clock net without parasitics passed")
    if not lines or not re.match(r"clock_gate_slew_unannotated: FAIL .*CLK pins have a clock net without parasitics",
                                 lines[-1]):
        fail(f"the missing parasitics failed for another reason (log {log})")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
