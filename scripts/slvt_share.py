#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\\?\S+\s*\(")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
ODB_SCRIPT = """
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
for inst in db.getChip().getBlock().getInsts():
    print(inst.getMaster().getName())
"""


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(1)


def masters_from_odb(path):
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "/dev/stdin", path],
                            input=ODB_SCRIPT, capture_output=True, text=True)
    names = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not names:
        fail(f"could not read {path}: {result.stderr.strip()[-300:]}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed .odb, or a mapped Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        masters = masters_from_odb(args.design)
    else:
        with open(args.design) as handle:
            masters = [f"{m.group(1)}_ASAP7_75t_{m.group(2)}" for m in CELL.finditer(handle.read())]
    counts = collections.Counter()
    for name in masters:
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)$", name)
        if not match:
            continue
        if match.group(1).startswith(PHYSICAL):
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {args.design}")
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} logic cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, SRAM-Vt {counts['SRAM']}")
    print(f"slvt_share: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
    if share > args.limit:
        fail(f"SLVT share {share:.1f}% is over {args.limit:.0f}%")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
