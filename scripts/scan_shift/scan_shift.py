#!/usr/bin/env python3
# run as: scan_shift.py LEVEL DESIGN [--tile TILE_DESIGN] [--out DIR] [--name NAME]
import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "scan_shift"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x128.sv")
BENCH = os.path.join(ROOT, "scripts/scan_shift/scan_bench.sv")
PORTS = {"mxu_tile": 2, "mxu": 24}
CLOCKS = ("clk", "s_axi_aclk")
HIGH = ("scan_en", "test_mode", "rst_n", "s_axi_aresetn")
MARGIN = 128
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_R$")
FLOP_DELAY = 5


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return time.time() - start


def write_netlist(design, out, stem):
    """A netlist of the design, written from its database if it is one, with every cell on the kit's RVT model and
    every flop on its delayed wrapper, the modules parsed from it and the flop cells that it uses."""
    if not os.path.isfile(design):
        fail(f"{design} does not exist")
    source = design
    if design.endswith(".odb"):
        source = os.path.join(out, f"{stem}.written.v")
        script = os.path.join(out, f"{stem}.write.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(design)}\nwrite_verilog {os.path.abspath(source)}\n")
        run(["openroad", "-exit", "-no_splash", "-threads", "1", script], os.path.join(out, f"{stem}.write.log"), 600)
    with open(source) as handle:
        text = handle.read()

    # The kit models only the RVT flavour, and the other flavours have the same function.
    text = re.sub(r"^(\s*\w+)_ASAP7_75t_(?:L|SL|R)\b", r"\1_ASAP7_75t_R", text, flags=re.M)
    modules = netlist.parse(text)

    # every flop on its delayed wrapper
    flops = collections.Counter(inst.cell for module in modules.values() for inst in module.instances
                                if FLOP.match(inst.cell))
    renamed = collections.Counter()

    def delayed(match):
        renamed[match.group(2)] += 1
        return f"{match.group(1)}{match.group(2)}_delayed{match.group(3)}"

    text = re.sub(r"^(\s*)(\w+)(\s)", lambda match: delayed(match) if FLOP.match(match.group(2)) else match.group(0),
                  text, flags=re.M)
    if renamed != flops:
        fail(f"{source}: {sum(renamed.values())} flop cells renamed, but the netlist has {sum(flops.values())}")
    simulated = os.path.join(out, f"{stem}.v")
    with open(simulated, "w") as handle:
        handle.write(text)
    return simulated, modules, set(flops)


def write_flop_delays(cells, pins, path):
    """A wrapper of each flop cell that drives its outputs FLOP_DELAY ps after the kit's model does.

    In zero delay every clock tree buffer adds a delta cycle, so without the delay a flop a few buffers further
    down the tree captures the new value of the flop before it in the chain. Clock gates keep the kit's model.
    """
    with open(path, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for cell in sorted(cells):
            inputs, outputs = (sorted(group) for group in pins[cell])
            ports = ", ".join(inputs + outputs)
            handle.write(f"\nmodule {cell}_delayed ({ports});\n  input {', '.join(inputs)};\n")
            handle.write(f"  output {', '.join(outputs)};\n  wire {', '.join(f'{pin}_model' for pin in outputs)};\n\n")
            connections = ", ".join([f".{pin}({pin})" for pin in inputs] + [f".{pin}({pin}_model)" for pin in outputs])
            handle.write(f"  {cell} u_model ({connections});\n")
            for pin in outputs:
                handle.write(f"  assign #{FLOP_DELAY} {pin} = {pin}_model;\n")
            handle.write("endmodule\n")


def chains_of(modules, level, pins, blocks, block_chains=None):
    if level not in modules:
        fail(f"the netlist has no module {level}")
    module = modules[level]
    for port in ("scan_in", "scan_out"):
        if module.widths.get(port) != PORTS[level]:
            fail(f"{level} has {module.widths.get(port, 0)} {port} ports, not {PORTS[level]}")

    try:
        connectivity = netlist.Connectivity(module, netlist.interface(pins))
        return netlist.trace_chains(module, connectivity, PORTS[level], blocks, block_chains)
    except netlist.NetlistError as error:
        fail(f"{level}: {error}")


def write_wrapper(module, path):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in CLOCKS:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'1" if port in HIGH else "'0"
        else:
            continue
        connections.append(f"    .{port} ({value})")
    width = PORTS[module.name]
    with open(path, "w") as handle:
        handle.write("module scan_dut (\n  input  logic clock,\n")
        handle.write(f"  input  logic [{width - 1}:0] scan_in,\n  output logic [{width - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {module.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def main():
    global NAME
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PORTS))
    parser.add_argument("design", help="placed or later database (.odb) or netlist (.v) of the level")
    parser.add_argument("--tile", help="database or netlist of mxu_tile, for mxu")
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--name", default="scan_shift", help="name on the last line")
    args = parser.parse_args()
    NAME = args.name
    if args.level == "mxu" and not args.tile:
        fail("mxu needs --tile")

    out = os.path.abspath(args.out or os.path.join(ROOT, "build/checks", f"scan_{args.level}"))
    os.makedirs(out, exist_ok=True)
    try:
        models = netlist.kit_models()
    except netlist.NetlistError as error:
        fail(str(error))
    for path in models + [SRAM_MODEL, BENCH]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    pins = netlist.model_pins(models + [SRAM_MODEL])

    # netlists and chains
    sources = []
    flop_cells = set()
    blocks = {}
    block_chains = {}
    if args.level == "mxu":
        tile_netlist, tile_modules, tile_flops = write_netlist(args.tile, out, "mxu_tile")
        flop_cells |= tile_flops
        tile_chains = chains_of(tile_modules, "mxu_tile", pins, {})
        for index, chain in enumerate(tile_chains):
            print(f"{NAME}: mxu_tile chain {index}: {chain['length']} scan stages, {chain['inverters']} inverters")
        sources.append(tile_netlist)
        blocks["mxu_tile"] = tile_modules["mxu_tile"]
        block_chains["mxu_tile"] = tile_chains
        pins["mxu_tile"] = ({port for port, way in blocks["mxu_tile"].directions.items() if way == "input"},
                            {port for port, way in blocks["mxu_tile"].directions.items() if way == "output"})
    level_netlist, modules, level_flops = write_netlist(args.design, out, args.level)
    flop_cells |= level_flops
    chains = chains_of(modules, args.level, pins, blocks, block_chains)
    sources.insert(0, level_netlist)
    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
    for index, chain in enumerate(chains):
        print(f"{NAME}: {args.level} chain {index}: {chain['length']} scan stages, {chain['inverters']} inverters")

    # stimulus, a different random sequence on each chain
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + MARGIN
    generator = random.Random(1)
    stimulus = [[generator.randrange(2) for _ in range(count)] for _ in range(cycles)]
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # simulation
    wrapper = os.path.join(out, "scan_dut.sv")
    write_wrapper(modules[args.level], wrapper)
    flop_delays = os.path.join(out, "flop_delays.v")
    write_flop_delays(flop_cells, pins, flop_delays)
    executable = os.path.join(out, "scan_bench.vvp")
    samples_path = os.path.join(out, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    compile_time = run(["iverilog", "-g2012", "-o", executable, "-s", "scan_bench",
                        f"-Pscan_bench.CHAINS={count}", f"-Pscan_bench.CYCLES={cycles}",
                        f"-Pscan_bench.STIMULUS=\"{out}/stimulus.txt\"", f"-Pscan_bench.SAMPLES=\"{samples_path}\"",
                        BENCH, wrapper, *sources, SRAM_MODEL, *models, flop_delays],
                       os.path.join(out, "compile.log"), 1200)
    simulation_time = run(["vvp", "-n", executable], os.path.join(out, "simulation.log"), args.timeout)
    os.remove(executable)
    with open(os.path.join(out, "simulation.log")) as handle:
        log = handle.read()
    if f"scan_bench: {cycles} cycles shifted" not in log:
        fail(f"the simulation did not finish its {cycles} cycles (log {out}/simulation.log)")
    with open(samples_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(line) != count for line in samples):
        fail(f"{samples_path} holds {len(samples)} samples, not {cycles} of {count} bits")
    print(f"{NAME}: compiled in {compile_time:.0f} s, shifted {cycles} cycles in {simulation_time:.0f} s")

    # check every chain at its own length and parity
    failures = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        invert = (length + chain["inverters"]) % 2
        observed = [line[count - 1 - index] for line in samples]
        unknown = [cycle for cycle in range(length, cycles) if observed[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[cycle] in "01" and int(observed[cycle]) != stimulus[cycle - length][index] ^ invert]
        if unknown:
            failures.append(f"chain {index} is {observed[unknown[0]]} at cycle {unknown[0]} "
                            f"({len(unknown)} unknown samples)")
        elif wrong:
            failures.append(f"chain {index} differs at cycle {wrong[0]} ({len(wrong)} of {cycles - length} samples)"
                            f"{found_delay(observed, stimulus, index, cycles)}")
        else:
            print(f"{NAME}: chain {index} ok, the pattern is out after {length} cycles"
                  f"{', inverted' if invert else ''}, {cycles - length} bits compared")
    for message in failures:
        print(f"{NAME}: {message}")
    if failures:
        fail(f"{len(failures)} of {count} chains of {args.level}: {failures[0]}")
    lengths = sorted(chain["length"] for chain in chains)
    print(f"{NAME}: {args.level}, {count} chains of {lengths[0]} to {lengths[-1]} stages")
    print(f"{NAME}: PASS")


def found_delay(observed, stimulus, index, cycles):
    """The delay and inversion at which the chain does deliver the pattern, if any."""
    for delay in range(1, cycles - MARGIN // 2):
        for invert in (0, 1):
            if all(observed[cycle] in "01" and int(observed[cycle]) == stimulus[cycle - delay][index] ^ invert
                   for cycle in range(delay, cycles)):
                return f"; it delivers the pattern after {delay} cycles{', inverted' if invert else ''}"
    return "; no delay delivers the pattern"


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a crash is a failure with its reason on the last line
        fail(f"{type(error).__name__}: {error}")
