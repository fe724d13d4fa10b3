#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import subprocess
import sys
import tempfile


def fail(message):
    print(f"reduction_stages: FAIL: {message}")
    sys.exit(1)


def load_netlist(netlist, top, liberty):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "net.json")
        plain = []
        for path in liberty:
            if path.endswith(".gz"):
                copy = os.path.join(folder, os.path.basename(path)[:-3])
                with gzip.open(path, "rb") as source, open(copy, "wb") as target:
                    target.write(source.read())
                path = copy
            plain.append(path)
        script = "".join(f"read_liberty -lib {path}; " for path in plain)
        script += f"read_verilog -noblackbox {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; delete t:$scopeinfo; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
        with open(out) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mxu")
    parser.add_argument("--tile", default="mxu_tile")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=5)
    args = parser.parse_args()

    data = load_netlist(args.netlist, args.top, args.liberty)
    if args.top not in data["modules"]:
        fail(f"module {args.top} not in {args.netlist}")
    module = data["modules"][args.top]
    directions = {}
    for name, body in data["modules"].items():
        directions[name] = {port: info["direction"] for port, info in body.get("ports", {}).items()}

    # driver and loads of every net bit
    loads = collections.defaultdict(list)
    sources = collections.defaultdict(list)
    flops = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        ports = cell.get("port_directions") or directions.get(kind)
        if not ports:
            fail(f"no port directions for cell type {kind}")
        if kind.startswith(("DFF", "SDF")):
            flops.add(name)
        for port, bits in cell["connections"].items():
            if port not in ports:
                fail(f"cell {name} ({kind}) has no direction for pin {port}")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if ports[port] == "input":
                    if port in ("CLK", "clk"):
                        continue
                    loads[bit].append(name)
                elif kind == args.tile and port == "psum":
                    sources[name].append(bit)
    outputs = {}
    for name, cell in module["cells"].items():
        ports = cell.get("port_directions") or directions.get(cell["type"])
        outputs[name] = [b for p, bits in cell["connections"].items() if ports[p] == "output" for b in bits if isinstance(b, int)]
    if not sources:
        fail(f"no {args.tile} instance with a psum output in {args.top}")
    sinks = module["ports"].get("res_data")
    if not sinks:
        fail("no res_data port")
    sink_bits = {b for b in sinks["bits"] if isinstance(b, int)}

    # 0-1 search from each tile: a flip-flop costs one stage
    reached = []
    for tile, bits in sorted(sources.items()):
        best = {}
        queue = collections.deque()
        for bit in bits:
            best[bit] = 0
            queue.append(bit)
        while queue:
            bit = queue.popleft()
            stages = best[bit]
            for cell in loads.get(bit, []):
                if module["cells"][cell]["type"] == args.tile:
                    continue
                cost = stages + (1 if cell in flops else 0)
                for out in outputs[cell]:
                    if out not in best or cost < best[out]:
                        best[out] = cost
                        if cell in flops:
                            queue.append(out)
                        else:
                            queue.appendleft(out)
        found = [best[b] for b in sink_bits if b in best]
        if not found:
            fail(f"no res_data bit is reached from {tile}")
        print(f"reduction_stages: {tile}: {len(bits)} partial-sum pins reach {len(found)} res_data bits in {min(found)} to {max(found)} stages")
        reached.extend(found)
    deepest = max(reached)
    shallowest = min(reached)
    print(f"reduction_stages: register stages from partial-sum pins to res_data: min {shallowest}, max {deepest}, limit {args.limit}")
    if deepest > args.limit:
        fail(f"{deepest} register stages exceed the limit of {args.limit}")
    print("reduction_stages: PASS")


if __name__ == "__main__":
    main()
