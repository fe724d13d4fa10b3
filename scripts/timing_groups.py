#!/usr/bin/env python3
"""Worst setup and hold slack by path group, from the endpoint slacks of a sign-off run.

Reads <run>/timing/<mode>/<corner>/sta.tsv of one level's sign-off output (the endpoint facts that the sign-off
command writes; it does not time anything itself) and prints, as reStructuredText:
  - for each mode and corner, the worst setup and hold slack of each group, where a group is the launching and
    capturing clock with the kind of start and end (register, port, tile pin, SRAM pin);
  - the worst N setup endpoints of one mode and corner, counted by the units they run between.
Each endpoint appears once, with its worst path. It exits non-zero if a file, a section or a clock is missing, or a
row cannot be read.
"""
import argparse
import collections
import pathlib
import re
import sys

KNOWN = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
         "register", "sdc", "sink", "slack", "width", "worst"}


def fail(message):
    print(f"timing_groups: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(pin):
    if "/" not in pin:
        return re.sub(r"\[\d+\]$", "", pin)
    first = pin.split("/", 1)[0]
    if first.startswith("g_slot["):
        rest = pin.split("/")[1]
        return "slot." + re.sub(r"\[.*", "", rest)
    return re.sub(r"\[.*", "", first)


class Facts:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path} is missing")
        self.sinks = {}      # register instance -> clock
        self.port_clock = {}  # port -> clock (from its input or output delay)
        self.macro_pins = set()
        self.slacks = []     # (side, check, slack_ns, end, start)
        ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            row = line.split("\t")
            kind = row[0]
            if kind not in KNOWN:
                fail(f"{path}:{number}: unknown row '{kind}'")
            if kind == "end":
                ended = True
            elif kind == "sink":
                if len(row) < 3:
                    fail(f"{path}:{number}: short sink row")
                self.sinks[instance(row[2])] = row[1]
            elif kind == "macro_pin":
                self.macro_pins.add(row[1])
            elif kind == "sdc" and row[1] in ("set_input_delay", "set_output_delay") and "-clock" in row:
                clock = row[row.index("-clock") + 1].removeprefix("clocks:")
                for port in row[-1].split():
                    self.port_clock[port.removeprefix("ports:")] = clock
            elif kind == "slack":
                if len(row) < 7:
                    fail(f"{path}:{number}: short slack row")
                try:
                    value = float(row[4])
                except ValueError:
                    fail(f"{path}:{number}: slack '{row[4]}' is not a number")
                self.slacks.append((row[1], row[2], value, row[5], row[6]))
        if not ended:
            fail(f"{path} has no end row (cut short)")
        if not self.slacks:
            fail(f"{path} has no slack rows")
        if not self.sinks:
            fail(f"{path} has no clock sink rows")

    def kind(self, pin):
        if "/" not in pin:
            return "port"
        if "u_tile/" in pin or pin.split("/")[-2].endswith("u_tile"):
            return "tile"
        if pin in self.macro_pins or "/u_ram/" in pin:
            return "sram"
        if pin.endswith("/ENA") or pin.endswith("/SE"):
            return "gate"
        return "reg" if instance(pin) in self.sinks else "pin"

    def clock(self, pin):
        kind = self.kind(pin)
        if kind == "port":
            return self.port_clock.get(pin, "none")
        if kind in ("tile", "sram"):
            return "clk"
        if kind == "gate":
            return "gate"
        return self.sinks.get(instance(pin), "none")

    def group(self, check, end, start):
        if check in ("recovery", "removal"):
            return f"{self.clock(end)} {check}"
        return f"{self.clock(start)}->{self.clock(end)} {self.kind(start)}->{self.kind(end)}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path, help="one level's sign-off output folder")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--top", type=int, default=100, help="worst setup endpoints to count by unit")
    parser.add_argument("--top-at", default="func,SS", help="mode,corner of the worst-endpoint count")
    args = parser.parse_args()

    rows = []
    facts_at = {}
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            facts = Facts(args.run / "timing" / mode / corner / "sta.tsv")
            facts_at[(mode, corner)] = facts
            worst = {}
            for side, check, value, end, start in facts.slacks:
                key = (check if check != "output" else ("setup" if side == "max" else "hold"),
                       facts.group(check, end, start))
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, end, start)
            for (check, group), (value, end, start) in sorted(worst.items()):
                rows.append((mode, corner, check, group, f"{value * 1000:+.1f}", start, end))
    print(table(("mode", "corner", "check", "group", "worst ps", "from", "to"), rows))

    mode, corner = args.top_at.split(",")
    if (mode, corner) not in facts_at:
        fail(f"--top-at {args.top_at} is not among the modes and corners read")
    facts = facts_at[(mode, corner)]
    setup = sorted((value, end, start) for side, check, value, end, start in facts.slacks if side == "max")
    worst = setup[:args.top]
    counts = collections.Counter((facts.group("setup", end, start), unit(start), unit(end)) for _, end, start in worst)
    spans = collections.defaultdict(list)
    for value, end, start in worst:
        spans[(facts.group("setup", end, start), unit(start), unit(end))].append(value)
    print()
    print(f"The worst {len(worst)} setup endpoints at {mode} {corner}, by group and units "
          f"(from {worst[0][0] * 1000:+.1f} to {worst[-1][0] * 1000:+.1f} ps):")
    print()
    print(table(("group", "from unit", "to unit", "endpoints", "worst ps"),
                [(g, s, e, n, f"{min(spans[(g, s, e)]) * 1000:+.1f}") for (g, s, e), n in counts.most_common()]))


if __name__ == "__main__":
    main()
