"""Checks the top's Liberty views against the port slacks of the whole sign-off run, at SS and FF.

Each arc of a pin is turned into the slack that it gives under sign-off's conditions at that pin (from
scripts/views/port_conditions.tcl on the signed-off database), and compared with the slack that sign-off recorded
for the port in timing/func/CORNER/sta.tsv of its run.
"""
import argparse
import bisect
import collections
import json
import math
import os
import re
import sys

# The prediction puts back what the view leaves out: the derates that write_timing_model drops, the port drivers'
# delay and slew at the first cell behind an input, the clock's arrival at its pin with the effect of the pin's slow
# slew on the tree (measured at sign-off's reference register), and the capacitance of the wire from each output's
# driver to its pin, which the view gives as the pin's capacitance. What remains is covered by the tolerance: the
# register's own setup or hold time, which is derated with the data delay here (5% of under 40 ps), the slew at the
# second cell behind an input, and the linear interpolation of the Liberty's tables. In top-r13 the input arcs lay
# within 3.6 ps and the outputs with wires under 2 ps within 2.4 ps. A view written with the SDC's port drivers was
# off by up to 73 ps at SS and 30 ps at FF, one with an ideal clock by 276 to 622 ps.
#
# An output is also allowed the delay of its driver's wire in sign-off, since the view lumps that wire into a
# capacitance at the driver and so misses its resistance (top-r13: 9.7 ps on a 47.8 ps wire, res_data[364] at SS).
#
# Two kinds of arc can only be bounded. sta.tsv holds the worst path of each endpoint: where an input's worst endpoint
# has a worse path from elsewhere, sign-off recorded no slack for the input, and the endpoint's slack is a lower bound
# of the input's. The view has one clock-to-output delay, the late one, which also serves the output's hold check,
# where sign-off takes the early path; there the view is optimistic, never pessimistic. Both are held on one side.
TOLERANCE_PS = 5.0
CORNERS = ("SS", "FF")
SUPPLY = ("VDD", "VSS")


class Failure(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"{path}: unreadable Liberty at offset {position}")
            break
        position = match.end()
        if match.group(1):
            tokens.append(match.group(1)[1:-1])
        elif match.group(2):
            tokens.append((match.group(2),))
        elif match.group(3):
            tokens.append(match.group(3))

    def values(index):
        found = []
        while tokens[index] != (")",):
            if tokens[index] != (",",):
                found.append(tokens[index])
            index += 1
        return found, index + 1

    def group(index, kind, args):
        node = Group(kind, args)
        while tokens[index] != ("}",):
            name = tokens[index]
            index += 1
            if tokens[index] == (":",):
                node.attributes[name] = tokens[index + 1]
                index += 2
            elif tokens[index] == ("(",):
                args, index = values(index + 1)
                if tokens[index] == ("{",):
                    child, index = group(index + 1, name, args)
                    node.groups.append(child)
                    continue
                node.attributes[name] = args
            else:
                raise Failure(f"{path}: unexpected {tokens[index]} after {name}")
            if tokens[index] == (";",):
                index += 1
        return node, index + 1

    if len(tokens) < 4 or tokens[0] != "library":
        raise Failure(f"{path}: not a Liberty library")
    args, index = values(2)
    library, _ = group(index + 1, "library", args)
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def pin_arcs(path):
    cells = read_liberty(path).find("cell")
    if len(cells) != 1 or cells[0].args != ["mxu"]:
        raise Failure(f"{path}: expected the one cell mxu")
    pins = {}

    def visit(node):
        for pin in node.find("pin"):
            arcs = collections.defaultdict(dict)
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type")
                related = timing.attributes.get("related_pin")
                if kind in ("setup_rising", "hold_rising"):
                    for edge in ("rise", "fall"):
                        table = timing.find(f"{edge}_constraint")
                        if table:
                            arcs[kind, related][edge] = numbers(table[0].attributes["values"])[0]
                elif kind == "rising_edge":
                    for edge in ("rise", "fall"):
                        table = timing.find(f"cell_{edge}")[0]
                        arcs[kind, related][edge] = (numbers(table.attributes["index_1"]),
                                                     numbers(table.attributes["values"]))
                elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    raise Failure(f"{path}: pin {pin.args[0]} has an arc of type {kind}, which the check can't read")
            pins[pin.args[0]] = {"direction": pin.attributes["direction"], "arcs": arcs,
                                 "capacitance": float(pin.attributes.get("capacitance", 0))}
        for bus in node.find("bus"):
            visit(bus)

    visit(cells[0])
    return pins


def interpolate(table, load):
    index, values = table
    at = min(max(bisect.bisect_right(index, load) - 1, 0), len(index) - 2)
    return values[at] + (values[at + 1] - values[at]) * (load - index[at]) / (index[at + 1] - index[at])


# sign-off

def read_effective_sdc(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    sdc = {"clocks": {}, "uncertainty": {}, "inputs": {}, "loads": {}, "derate": {}, "max_delay": set(),
           "constant": set()}
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})? \[get_ports \{(\S+)\}\]",
                         line)
        if match:
            sdc["clocks"][match.group(1)] = {"period": float(match.group(2)) * 1000, "port": match.group(5),
                                             "rise": float(match.group(3) or 0) * 1000}
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
        if match:
            sdc["uncertainty"][match.group(3), match.group(1)] = float(match.group(2)) * 1000
        match = re.match(r"set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]", line)
        if match:
            sdc["inputs"][match.group(2)] = match.group(1)
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if match:
            sdc["loads"][match.group(2)] = float(match.group(1))
        match = re.match(r"set_timing_derate -(early|late) (\S+)$", line)
        if match:
            sdc["derate"][match.group(1)] = float(match.group(2))
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "-from" in line:
            start = line.split("-from", 1)[1].split(" -to ", 1)[0]
            for ports in re.findall(r"get_ports \{([^}]*)\}", start):
                sdc["max_delay"].update(ports.split())
        match = re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", line)
        if match:
            sdc["constant"].add(match.group(1))
    for side in ("early", "late"):
        if side not in sdc["derate"]:
            raise Failure(f"{path}: no global {side} derate")
    if not sdc["clocks"]:
        raise Failure(f"{path}: no clocks")
    return sdc


def read_slacks(path):
    """{(kind, endpoint): (startpoint, ps)} and {clock: reference pin}"""
    rows, references = {}, {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                rows[fields[2], fields[5]] = (fields[6], float(fields[4]) * 1000)
            elif fields[0] == "reference":
                references[fields[1]] = fields[2]
    if not rows or not references:
        raise Failure(f"{path}: no slack or reference rows")
    return rows, references


# conditions

def number(text):
    return None if text in ("-", "inf", "-inf") else float(text)


def read_conditions(path):
    found = {"clock_pin": {}, "reference": {}, "input": {}, "load": collections.defaultdict(dict),
             "arc": collections.defaultdict(dict), "capture": {}, "output": {}, "driver": {}}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock_pin":
                found[kind][fields[1]] = [number(value) for value in fields[2:6]]
            elif kind == "reference":
                found[kind][fields[1]] = fields[2]
            elif kind == "input":
                found[kind][fields[1]] = [number(value) for value in fields[2:6]]
            elif kind == "load":
                found[kind][fields[1]][fields[2]] = [number(value) for value in fields[3:7]]
            elif kind == "arc":
                found[kind][fields[1], fields[2]][fields[3]] = (fields[4], [float(value) for value in fields[5:9]])
            elif kind == "capture":
                found[kind][fields[1], fields[2]] = {"endpoint": fields[3], "clock": fields[4],
                                                     "clock_pin": fields[5], "slack": float(fields[6]),
                                                     "arrival": [number(value) for value in fields[7:11]]}
            elif kind == "output":
                found[kind][fields[1]] = {"required": [number(value) for value in fields[2:6]],
                                          "arrival": [number(value) for value in fields[6:10]]}
            elif kind == "driver":
                found[kind][fields[1]] = [number(value) for value in fields[3:7]]
            else:
                raise Failure(f"{path}: unknown line {kind}")
    if not found["input"]:
        raise Failure(f"{path}: no port conditions")
    return found


# order of the four arrival columns
LATE_RISE, LATE_FALL, EARLY_RISE, EARLY_FALL = range(4)
COLUMN = {("late", "rise"): LATE_RISE, ("late", "fall"): LATE_FALL, ("early", "rise"): EARLY_RISE,
          ("early", "fall"): EARLY_FALL}


def relations(sdc, launch, capture):
    """Setup and hold relations between rising edges, in ps, as a timer finds them."""
    first, second = sdc["clocks"][launch], sdc["clocks"][capture]
    span = math.lcm(round(first["period"]), round(second["period"]))
    launches = [first["rise"] + k * first["period"] for k in range(round(span / first["period"]) + 1)]
    captures = [second["rise"] + k * second["period"] for k in range(-1, round(span / second["period"]) + 2)]
    setup = min(min(c for c in captures if c > l) - l for l in launches)
    hold = max(max(c for c in captures if c <= l) - l for l in launches)
    return setup, hold


def check_corner(corner, liberty, signoff, view, rows, references, sdc, report):
    pins = pin_arcs(liberty)
    late, early = sdc["derate"]["late"], sdc["derate"]["early"]
    clock_of_port = {clock["port"]: name for name, clock in sdc["clocks"].items()}

    if signoff["reference"] != references:
        raise Failure(f"{corner}: the conditions chose reference registers {signoff['reference']}, sign-off {references}")
    shift = {}
    for clock, pin in references.items():
        ours, theirs = signoff["clock_pin"].get(pin), view["clock_pin"].get(pin)
        if not ours or not theirs or None in ours[:4:2] or None in theirs[:4:2]:
            raise Failure(f"{corner}: no clock arrival at {pin}")
        shift[clock] = {"late": ours[LATE_RISE] - theirs[LATE_RISE], "early": ours[EARLY_RISE] - theirs[EARLY_RISE]}

    def pin_arrival(port, side, edge):
        """The data arrival at the pin as the view counts it: after the driver, the wire and the driver's slew."""
        column = COLUMN[side, edge]
        found = []
        for load, times in signoff["load"][port].items():
            wire = view["load"][port][load][column] - view["input"][port][column]
            arcs = signoff["arc"].get((port, load), {})
            extra = 0.0
            if arcs:
                differences = []
                for to, (sense, delays) in arcs.items():
                    # the output edges that this data edge makes
                    same = 0 if edge == "rise" else 1
                    outputs = {"positive_unate": [same], "negative_unate": [1 - same]}.get(sense, [0, 1])
                    first = 0 if side == "late" else 2
                    differences += [delays[first + k] - view["arc"][port, load][to][1][first + k] for k in outputs]
                extra = late * max(differences) if side == "late" else early * min(differences)
            found.append(times[column] - wire + extra)
        return max(found) if side == "late" else min(found)

    compared = collections.defaultdict(list)
    bounded = collections.defaultdict(list)
    skipped = collections.defaultdict(list)
    failures = []
    consistency = []
    timed = {start for (kind, _), (start, _) in rows.items() if kind in ("setup", "hold")}
    timed |= {end for (kind, end) in rows if kind in ("output setup", "output hold")}
    for port, pin in sorted(pins.items()):
        arcs = pin["arcs"]
        if port in SUPPLY or port in clock_of_port:
            continue
        if not arcs:
            if port in timed:
                failures.append(f"{port}: sign-off times it, the view has no arc")
            continue
        if port in sdc["max_delay"]:
            skipped["bounded by set_max_delay -ignore_clock_latency in sign-off"].append(port)
            continue
        if port in sdc["constant"]:
            skipped["held constant by case analysis in sign-off"].append(port)
            continue

        if pin["direction"] == "input":
            for kind, side, arc_kind in (("setup", "max", "setup_rising"), ("hold", "min", "hold_rising")):
                capture = signoff["capture"].get((port, side))
                if not capture:
                    skipped["not timed in sign-off's setting"].append(f"{port} ({kind})")
                    continue
                row = rows.get((kind, capture["endpoint"]))
                if not row:
                    failures.append(f"{port} ({kind}): sign-off recorded no slack at {capture['endpoint']}")
                    continue
                capture_clock = capture["clock"]
                related = (arc_kind, sdc["clocks"][capture_clock]["port"])
                if related not in arcs:
                    failures.append(f"{port} ({kind}): sign-off times it against {capture_clock}, the view has no "
                                    f"{arc_kind} arc to {related[1]}")
                    continue
                launch = sdc["inputs"].get(port)
                if launch is None:
                    raise Failure(f"{corner}: {port} has no input delay")
                setup_relation, hold_relation = relations(sdc, launch, capture_clock)
                values = arcs[related]
                if kind == "setup":
                    clock = shift[capture_clock]["early"]
                    latency = (capture["arrival"][EARLY_RISE] - clock) / early
                    predicted = min(
                        setup_relation + clock - sdc["uncertainty"][capture_clock, "setup"] - value
                        - pin_arrival(port, "late", edge)
                        - ((late - 1) * (value + latency) + (1 - early) * latency)
                        for edge, value in values.items())
                else:
                    clock = shift[capture_clock]["late"]
                    latency = (capture["arrival"][LATE_RISE] - clock) / late
                    predicted = min(
                        pin_arrival(port, "early", edge) - hold_relation - clock - value
                        - sdc["uncertainty"][capture_clock, "hold"]
                        - ((1 - early) * (latency - value) + (late - 1) * latency)
                        for edge, value in values.items())
                start, recorded = row
                if start == port:
                    consistency.append(abs(capture["slack"] - recorded))
                    compared[kind].append((predicted - recorded, port, 0.0))
                else:
                    bounded[kind].append((predicted - recorded, port, 0.0))
        else:
            related = next((key for key in arcs if key[0] == "rising_edge"), None)
            if related is None:
                failures.append(f"{port}: the view has no clock-to-output arc")
                continue
            output = signoff["output"].get(port)
            if not output or output["required"][0] is None:
                if port in timed:
                    failures.append(f"{port}: sign-off times it, the conditions find no required time")
                else:
                    skipped["not timed in sign-off's setting"].append(port)
                continue
            launch_clock = clock_of_port[related[1]]
            load = sdc["loads"].get(port)
            if load is None:
                raise Failure(f"{corner}: {port} has no set_load")
            # the chip's timer adds the pin's capacitance, the driver's wire, to the load
            driver = signoff["driver"].get(port)
            wire = max(output["arrival"][column] - driver[column] for column in (LATE_RISE, LATE_FALL))
            total_load = load + pin["capacitance"]
            for kind, side in (("output setup", "late"), ("output hold", "early")):
                row = rows.get((kind, port))
                if not row:
                    failures.append(f"{port} ({kind}): sign-off recorded no slack")
                    continue
                derate = late if side == "late" else early
                clock = shift[launch_clock][side]
                slacks = []
                for edge in ("rise", "fall"):
                    arrival = clock + derate * interpolate(arcs[related][edge], total_load)
                    if kind == "output setup":
                        slacks.append(output["required"][("rise", "fall").index(edge)] - arrival)
                    else:
                        slacks.append(arrival - output["required"][2 + ("rise", "fall").index(edge)])
                difference = min(slacks) - row[1]
                (compared if kind == "output setup" else bounded)[kind].append((difference, port, wire))

    if not consistency or max(consistency) > 0.5:
        raise Failure(f"{corner}: the conditions' own slacks differ from sign-off's by up to "
                      f"{max(consistency, default=float('nan')):.2f} ps")
    report.append(f"{corner} the conditions' slacks of {len(consistency)} input paths are within "
                  f"{max(consistency):.2f} ps of sign-off's")
    for kind, entries in compared.items():
        for difference, port, wire in entries:
            if abs(difference) > TOLERANCE_PS + wire:
                failures.append(f"{port} ({kind}): the view gives {difference:+.1f} ps against sign-off"
                                + (f", allowed {TOLERANCE_PS + wire:.1f}" if wire else ""))
    for kind, entries in bounded.items():
        for difference, port, wire in entries:
            if difference < -(TOLERANCE_PS + wire):
                failures.append(f"{port} ({kind}): the view gives {difference:+.1f} ps, below sign-off's bound")

    for kind in ("setup", "hold", "output setup"):
        entries = sorted(compared[kind])
        if not entries:
            failures.append(f"no {kind} arc was compared")
            continue
        report.append(f"{corner} {kind}: {len(entries)} ports compared, view minus sign-off "
                      f"{entries[0][0]:+.1f} ps ({entries[0][1]}) to {entries[-1][0]:+.1f} ps ({entries[-1][1]})")
    for kind in ("setup", "hold", "output hold"):
        entries = sorted(bounded[kind])
        if entries:
            report.append(f"{corner} {kind}: {len(entries)} ports bounded only, view minus sign-off "
                          f"{entries[0][0]:+.1f} ps ({entries[0][1]}) to {entries[-1][0]:+.1f} ps ({entries[-1][1]})")
    for reason, ports in skipped.items():
        report.append(f"{corner} not compared, {reason}: {' '.join(ports)}")
    report.append(f"{corner} clock arrival at the pin: " + ", ".join(
        f"{clock} {values['late']:.1f} late, {values['early']:.1f} early" for clock, values in sorted(shift.items())))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="the view at SS and at FF")
    parser.add_argument("--conditions", required=True, help="folder of the port conditions")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--manifest", required=True, help="the views' manifest, for the source database")
    parser.add_argument("--name", default="check-views")
    args = parser.parse_args()

    report = []
    failures = []
    try:
        libraries = dict(entry.split("=", 1) for entry in args.liberty)
        if sorted(libraries) != sorted(CORNERS):
            raise Failure(f"views at {' and '.join(CORNERS)} are needed, got {' '.join(libraries)}")
        with open(os.path.join(args.signoff, "report.json")) as file:
            run = json.load(file)
        if run.get("verdict") not in ("PASS", "OPEN"):
            raise Failure(f"the sign-off run's verdict is {run.get('verdict')}, not that of a whole run")
        if run.get("checks", {}).get("slack", {}).get("status") != "pass":
            raise Failure("the sign-off run has no passing slack check")
        source = None
        with open(args.manifest) as file:
            for line in file:
                fields = line.split()
                if len(fields) == 4 and fields[2] == "source":
                    source = fields[0]
        judged = [digest for path, digest in run.get("inputs", {}).items() if path.endswith("mxu/final.odb")]
        if not source or judged != [source]:
            raise Failure("the views and the sign-off run come from different databases")
        for corner in CORNERS:
            folder = os.path.join(args.signoff, "timing", "func", corner)
            rows, references = read_slacks(os.path.join(folder, "sta.tsv"))
            sdc = read_effective_sdc(os.path.join(folder, "effective.sdc"))
            signoff = read_conditions(os.path.join(args.conditions, f"{corner}_signoff.tsv"))
            view = read_conditions(os.path.join(args.conditions, f"{corner}_view.tsv"))
            failures += [f"{corner} {text}" for text in
                         check_corner(corner, libraries[corner], signoff, view, rows, references, sdc, report)]
    except (Failure, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"{args.name}: FAIL {type(error).__name__ if not isinstance(error, Failure) else 'error'}: {error}")
        return 1

    for line in report:
        print(f"{args.name}: {line}")
    if failures:
        for line in failures[:40]:
            print(f"{args.name}: {line}")
        print(f"{args.name}: FAIL {len(failures)} port arcs outside the tolerance of {TOLERANCE_PS:g} ps or unmatched")
        return 1
    print(f"{args.name}: PASS every compared port arc within {TOLERANCE_PS:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
