"""Turns OpenROAD's abstract of the top into the hand-off LEF.

write_abstract_lef gives the supply nets only their M9 pins and obstructs every layer up to M9 over the whole die.
The hand-off LEF keeps the obstructions on M1 to M7 (and the threshold-voltage layers), and carries the M8 and M9
straps of the signed-off database as the VDD and VSS pins, with nothing else on those two layers. The straps are
given as drawn, so the M9 ones reach 0.009 um beyond the north and south edges; the obstructions end at the die.
"""
import argparse
import collections
import re
import sys

SUPPLY = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def clip(box, width, height):
    x1, y1, x2, y2 = box
    return max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)


def read_straps(path):
    straps = collections.defaultdict(list)
    with open(path) as file:
        for line in file:
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"abstract: unreadable strap line in {path}: {line.strip()}")
            net, layer = fields[0], fields[1]
            straps[net, layer].append(tuple(float(value) for value in fields[2:]))
    for net in SUPPLY:
        for layer in STRAP_LAYERS:
            if not straps[net, layer]:
                sys.exit(f"abstract: {path} has no {net} strap on {layer}")
    return straps


def rewrite(lines, straps):
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines if " SIZE " in line), None)
    if not size:
        sys.exit("abstract: the LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    out = []
    pin = None
    in_obs = False
    obs_layer = None
    obs_layers = []
    for line in lines:
        stripped = line.strip()
        if pin in SUPPLY:
            if stripped.startswith(("DIRECTION", "USE")):
                out.append(line)
            elif stripped == f"END {pin}":
                out.append("    PORT\n")
                for layer in STRAP_LAYERS:
                    out.append(f"      LAYER {layer} ;\n")
                    for box in sorted(straps[pin, layer]):
                        out.append("        RECT  " + " ".join(number(v) for v in box) + " ;\n")
                out.append("    END\n")
                out.append(line)
                pin = None
            continue
        match = re.match(r"PIN\s+(\S+)$", stripped)
        if match:
            pin = match.group(1)
            out.append(line)
            continue
        if stripped.startswith("END ") and pin and stripped == f"END {pin}":
            pin = None
            out.append(line)
            continue
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            continue
        if in_obs:
            if stripped == "END":
                in_obs = False
                out.append(line)
                continue
            match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
            if match:
                obs_layer = match.group(1)
                if obs_layer not in STRAP_LAYERS:
                    obs_layers.append(obs_layer)
                    out.append(line)
                continue
            if obs_layer in STRAP_LAYERS:
                continue
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
            if match:
                box = clip(tuple(float(v) for v in match.groups()), width, height)
                out.append("     RECT  " + " ".join(number(v) for v in box) + " ;\n")
                continue
        out.append(line)
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in obs_layers]
    if missing:
        sys.exit(f"abstract: the LEF has no obstruction on {' '.join(missing)}")
    return out, width, height


def summary(lines, width, height):
    edges = collections.Counter()
    pin = None
    layer = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"PIN\s+(\S+)$", stripped)
        if match:
            pin = match.group(1)
            continue
        if stripped == "OBS":
            pin = None
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
        match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
        if match and pin and pin not in SUPPLY:
            x1, y1, x2, y2 = (float(v) for v in match.groups())
            edge = ("south" if y1 <= 0 else "north" if y2 >= height else "west" if x1 <= 0
                    else "east" if x2 >= width else "inside")
            edges[edge, layer] += 1
            pin = None
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract")
    parser.add_argument("straps")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.abstract) as file:
        lines = file.readlines()
    straps = read_straps(args.straps)
    out, width, height = rewrite(lines, straps)
    edges = summary(out, width, height)
    if any(edge == "inside" for edge, _ in edges):
        sys.exit(f"abstract: signal pins away from the die's edges: {dict(edges)}")
    with open(args.output, "w") as file:
        file.writelines(out)
    pins = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(edges.items()))
    counts = ", ".join(f"{net} {len(straps[net, layer])} on {layer}" for net in SUPPLY for layer in STRAP_LAYERS)
    print(f"abstract: {args.output}: signal pins {pins}; supply straps {counts}")


if __name__ == "__main__":
    main()
