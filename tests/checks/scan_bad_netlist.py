#!/usr/bin/env python3
# Bad inputs for scripts/scan_shift: the tile netlist with one SI reconnected, with one SE tied low, and with one
# flop clocked on the falling edge. Each copy must make the check fail for its own reason.
# run as: scan_bad_netlist.py TILE_DESIGN [--out DIR]
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts/scan_shift"))
import netlist  # noqa: E402

NAME = "scan_bad_netlist"


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def pin_connection(text, instance, pin, value):
    """The text with one pin of one instance connected to value, and the old connection."""
    start = text.find(f" {instance} ")
    if start < 0 or text.find(f" {instance} ", start + 1) >= 0:
        fail(f"{instance} is not found exactly once")
    end = text.index(";", start)
    statement = text[start:end]
    match = re.search(rf"\.{pin}\(([^()]*)\)", statement)
    if not match:
        fail(f"{instance} has no {pin} connection")
    edited = statement[:match.start(1)] + value + statement[match.end(1):]
    return text[:start] + edited + text[end:], match.group(1)


def expect_failure(label, path, out, reason):
    log = os.path.join(out, f"{label}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/scan_shift/scan_shift.py"), "mxu_tile",
                                 path, "--out", os.path.join(out, label), "--name", label],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    last = lines[-1] if lines else ""
    print(f"{NAME}: expected: {last}")
    if result.returncode == 0:
        fail(f"{label} passed the scan shift check")
    if not last.startswith(f"{label}: FAIL") or not re.search(reason, last):
        fail(f"{label} failed for another reason than /{reason}/ (log {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed database or netlist of mxu_tile with its chains")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/selftest/scan"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if not os.path.isfile(args.design):
        fail(f"{args.design} does not exist")

    source = args.design
    if source.endswith(".odb"):
        source = os.path.join(out, "mxu_tile.v")
        script = os.path.join(out, "write.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(args.design)}\nwrite_verilog {source}\n")
        subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script], check=True,
                       stdout=subprocess.DEVNULL, cwd=ROOT, timeout=600)
    with open(source) as handle:
        text = handle.read()

    # two flops in the middle of chain 0
    module = netlist.parse(text)["mxu_tile"]
    by_name = {inst.name: inst for inst in module.instances}
    pins = netlist.model_pins(netlist.kit_models())
    connectivity = netlist.Connectivity(module, netlist.interface(pins))
    traced = netlist.trace_chains(module, connectivity, 2)[0]
    chain = traced["flops"]
    middle = len(chain) // 2
    victim = by_name[chain[middle]]
    earlier = by_name[chain[middle - 2]]

    # SI of the victim taken from the net that feeds an earlier flop, so two flops share one scan input
    earlier_si = re.search(rf" {re.escape(earlier.name)} [^;]*\.SI\(([^()]*)\)", text).group(1)
    bad_si, old = pin_connection(text, victim.name, "SI", earlier_si)
    print(f"{NAME}: SI of {victim.name} moved from {old} to {earlier_si}")
    path_si = os.path.join(out, "mxu_tile_bad_si.v")
    with open(path_si, "w") as handle:
        handle.write(bad_si)

    # SE of the victim tied low, so it captures its functional input while the rest shifts
    bad_se, old = pin_connection(text, victim.name, "SE", "1'b0")
    print(f"{NAME}: SE of {victim.name} moved from {old} to 1'b0")
    path_se = os.path.join(out, "mxu_tile_bad_se.v")
    with open(path_se, "w") as handle:
        handle.write(bad_se)

    # Clock of the victim inverted, so it takes its predecessor's bit half a cycle later and the chain is one stage
    # short. This is what a delta-cycle race looks like, and the flop output delay of the check must not hide it.
    bad_clock, old = pin_connection(text, victim.name, "CLK", "scan_bad_clock")
    header = bad_clock.index(";", bad_clock.index("module mxu_tile")) + 1
    bad_clock = bad_clock[:header] + "\n wire scan_bad_clock;" + bad_clock[header:]
    end = bad_clock.index("endmodule", header)
    bad_clock = (bad_clock[:end] + f" INVx1_ASAP7_75t_R scan_bad_clock_inverter (.A({old}), .Y(scan_bad_clock));\n"
                 + bad_clock[end:])
    print(f"{NAME}: CLK of {victim.name} moved from {old} to an inverter of it")
    path_clock = os.path.join(out, "mxu_tile_bad_clock.v")
    with open(path_clock, "w") as handle:
        handle.write(bad_clock)

    expect_failure("scan_bad_si", path_si, out, r"chain 0 .* reaches")
    expect_failure("scan_bad_se", path_se, out, r"chain 0 (differs|is [xz])")
    expect_failure("scan_bad_clock", path_clock, out, rf"chain 0 differs .* after {traced['length'] - 1} cycles")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
