#!/usr/bin/env python3
# Bad inputs for scripts/flat_timing: a tile netlist without its mxu_tile module, which must stop the link, and
# the tile's func constraints with a 0.3 ns clock, which must fail on setup with more failing endpoints than the
# constraints as they are, and a flat session whose clk reference is a register inside a tile copy, which must be
# judged a fault. The tile's netlist and parasitics are written from its database, estimated from the
# placement, so that the test runs on a placed tile too.
# run as: flat_bad_inputs.py TILE_DESIGN [--top-netlist V] [--out DIR]
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts/flat_timing"))
import flat_timing  # noqa: E402

NAME = "flat_bad_inputs"
CHECK = os.path.join(ROOT, "scripts/flat_timing/flat_timing.py")
EXPORT = """
foreach lib {{{LIBERTY}}} {{ read_liberty $lib }}
read_db {DESIGN}
set ::env(PLATFORM_DIR) {PLATFORM}
source {ROOT}/flow/mxu_tile/rc.tcl
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals 0
        foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
        if {{!$signals}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {OUT}/mxu_tile.v
estimate_parasitics -placement -spef_file {OUT}/mxu_tile.spef
"""


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def check(label, out, arguments):
    """The check's status and its lines, with the last one printed."""
    log = os.path.join(out, f"{label}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, CHECK, "--mode", "func", "--corner", "SS", "--paths", "1",
                                 "--out", os.path.join(out, label), "--name", label, *arguments],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    print(f"{NAME}: {label}: {lines[-1] if lines else '(no output)'}")
    return result.returncode, lines, log


def failing_setup(lines):
    for line in lines:
        match = re.search(r"tile_func_SS: setup (-?[0-9.]+) ps \((\d+) failing\)", line)
        if match:
            return float(match[1]), int(match[2])
    return None


def reference_case():
    lines = ["flat: copy g_slot[7].u_tile cells 19961", "flat: copies 1", "flat: clocks 2",
             "flat: reference aclk u_regs/write_strobe[3]$_DFFE_PP_/CLK",
             "flat: reference clk g_slot[7].u_tile/wgt_word_q[24]$_DFF_P_/CLK"]
    session = flat_timing.parse("flat_bad_reference", lines, 0, "-", 0)
    faults, _ = flat_timing.judge(session, 1, False)
    found = [fault for fault in faults if fault.startswith("port delays count from a register of a tile copy")]
    print(f"{NAME}: flat_bad_reference: {found[0] if found else 'no fault on the reference'}")
    if not found or "u_regs" in found[0]:
        fail("a port reference inside a tile copy was not refused, or the top's own was")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or later database of mxu_tile")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/mxu/synth.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/selftest/flat"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for path in (args.design, args.top_netlist):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    reference_case()

    # netlist and parasitics of the tile
    script = os.path.join(out, "export.tcl")
    with open(script, "w") as handle:
        handle.write(EXPORT.format(LIBERTY=" ".join(flat_timing.liberty("SS", out)),
                                   DESIGN=os.path.abspath(args.design),
                                   PLATFORM=os.path.join(flat_timing.FLOW_HOME, "platforms/asap7"), ROOT=ROOT, OUT=out))
    with open(os.path.join(out, "export.log"), "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=out, timeout=900)
    netlist, parasitics = os.path.join(out, "mxu_tile.v"), os.path.join(out, "mxu_tile.spef")
    if result.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(parasitics):
        fail(f"could not write the tile's netlist and parasitics (log {out}/export.log)")

    # the tile module renamed, so that the top's eight instances find no module
    with open(netlist) as handle:
        text, count = re.subn(r"^module mxu_tile\b", "module mxu_tile_removed", handle.read(), flags=re.M)
    if count != 1:
        fail(f"expected one mxu_tile module in {netlist}, found {count}")
    removed = os.path.join(out, "mxu_tile_removed.v")
    with open(removed, "w") as handle:
        handle.write(text)
    status, lines, log = check("flat_bad_link", out, ["--level", "dry", "--tile-netlist", removed, "--tile-spef", "",
                                                      "--top-netlist", os.path.abspath(args.top_netlist)])
    if status == 0:
        fail("the top linked without its tile module")
    if not lines or not re.match(r"flat_bad_link: FAIL .*module mxu_tile not found", lines[-1]):
        fail(f"the link case failed for another reason (log {log})")

    # the tile's func constraints with a 0.3 ns clock
    with open(os.path.join(ROOT, "sdc/mxu_tile.func.sdc")) as handle:
        text, count = re.subn(r"(create_clock -name clk -period )1000\b", r"\g<1>300", handle.read())
    if count != 1:
        fail(f"expected one 1000 ps clock in sdc/mxu_tile.func.sdc, found {count}")
    fast = os.path.join(out, "mxu_tile.fast.sdc")
    with open(fast, "w") as handle:
        handle.write(text)
    tile = ["--level", "tile", "--tile-netlist", netlist, "--tile-spef", parasitics]
    _, usual_lines, usual_log = check("flat_usual_clock", out, tile)
    status, lines, log = check("flat_bad_clock", out, tile + ["--tile-sdc", f"func={fast}"])
    usual, cut = failing_setup(usual_lines), failing_setup(lines)
    if usual is None:
        fail(f"the tile with its own constraints was not timed (log {usual_log})")
    if status == 0:
        fail("the 0.3 ns clock passed")
    if cut is None or not any(re.search(r"tile_func_SS: setup slack -", line) for line in lines):
        fail(f"the 0.3 ns clock failed for another reason than setup (log {log})")
    print(f"{NAME}: setup with the usual clock {usual[0]:.2f} ps, {usual[1]} endpoints failing; "
          f"with 0.3 ns {cut[0]:.2f} ps, {cut[1]} failing")
    if cut[1] <= usual[1]:
        fail("the 0.3 ns clock fails no more endpoints than the usual one")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
