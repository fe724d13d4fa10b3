#!/usr/bin/env python3
# run as: openroad -python -exit scripts/check_floorplan.py LEVEL PLACED.odb [--floorplan FLOORPLAN.odb] --config CONFIG.mk
import argparse
import os
import re
import subprocess
import sys

import odb

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def setting(config, name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "scripts/flow/print.mk",
                             f"CONFIG={config}", f"VARIABLE={name}", "WORK_HOME=/nonexistent"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"check_floorplan: FAIL cannot read {name} from {config}: {result.stderr.strip()}")
        sys.exit(1)
    return result.stdout.strip()


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"check_floorplan: FAIL cannot read {path}")
        sys.exit(1)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def logic_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        yield inst


def utilization(block):
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    return area / (core.dx() * core.dy() - macros)


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def edge_of(block, bterm):
    box = pin_box(bterm)
    if box is None:
        return None, None
    die = block.getDieArea()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    if box.xMin() <= die.xMin():
        return "west", (x, y)
    if box.xMax() >= die.xMax():
        return "east", (x, y)
    if box.yMin() <= die.yMin():
        return "south", (x, y)
    if box.yMax() >= die.yMax():
        return "north", (x, y)
    return "inside", (x, y)


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        nxt = inst.findITerm("CLK") or inst.findITerm("A")
        if nxt is None:
            return None
        net = nxt.getNet()
    return None


def follow(net, scan_out, depth=0):
    """Scan inputs reached from a net through buffers and inverters, and whether the scan output port is reached."""
    found = [it for it in net.getITerms() if it.getMTerm().getName() == "SI"]
    ended = any(b.getName() == scan_out for b in net.getBTerms())
    if depth < 8:
        for it in net.getITerms():
            master = it.getInst().getMaster().getName()
            if it.isInputSignal() and master.startswith(("BUF", "INV", "HB")) and it.getInst().findITerm("Y"):
                out = it.getInst().findITerm("Y").getNet()
                if out is not None:
                    more, end = follow(out, scan_out, depth + 1)
                    found += more
                    ended = ended or end
    return found, ended


def trace_chains(block, chains):
    """Follow each chain from its scan input port through SI/QN to its scan output port."""
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    seen = {}
    for scan_in, scan_out, clock in chains:
        bterm = block.findBTerm(scan_in)
        if bterm is None or bterm.getNet() is None:
            check(False, f"chain {scan_in}: port missing or unconnected")
            continue
        net = bterm.getNet()
        length = 0
        clocks = set()
        ended = False
        for _ in range(len(flops) + 2):
            nxt, net_end = follow(net, scan_out)
            if not nxt:
                ended = net_end
                break
            if len(nxt) != 1:
                check(False, f"chain {scan_in}: net {net.getName()} drives {len(nxt)} scan inputs")
                break
            flop = nxt[0].getInst()
            if flop.getName() in seen:
                check(False, f"chain {scan_in}: {flop.getName()} is already in {seen[flop.getName()]}")
                break
            seen[flop.getName()] = scan_in
            clocks.add(clock_root(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        check(ended and length > 0, f"chain {scan_in} -> {scan_out}: {length} flops, ends on its port")
        check(clocks == {clock}, f"chain {scan_in}: every flop on clock {clock} (found {sorted(map(str, clocks))})")
    check(len(seen) == len(flops), f"every scan flop is in a chain ({len(seen)} of {len(flops)})")
    enable = block.findBTerm("scan_en")
    on_enable = 0
    if enable is not None and enable.getNet() is not None:
        enable_nets = {enable.getNet().getName()}
        # the enable may be buffered
        frontier = [enable.getNet()]
        while frontier:
            net = frontier.pop()
            for it in net.getITerms():
                if it.isInputSignal() and it.getMTerm().getName() == "A" and it.getInst().findITerm("Y"):
                    out = it.getInst().findITerm("Y").getNet()
                    if out is not None and out.getName() not in enable_nets:
                        enable_nets.add(out.getName())
                        frontier.append(out)
        on_enable = sum(1 for f in flops if f.findITerm("SE").getNet() is not None
                        and f.findITerm("SE").getNet().getName() in enable_nets)
    check(on_enable == len(flops), f"every scan flop's SE is on scan_en ({on_enable} of {len(flops)})")
    others = [i.getName() for i in block.getInsts()
              if re.match(r"^(DFF|DHL|DLL)", i.getMaster().getName()) and not i.getMaster().getName().startswith("DFFASRHQN")]
    check(not others, f"no flop outside the scan chains but the reset synchronizers ({len(others)} found)")


def check_tile(args, block):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    print(f"check_floorplan: tile outline {width:.3f} x {height:.3f} um")
    # the core is sized for 58% once placement has added its buffers, so the placed figure is held to it
    if args.floorplan:
        _, start = load(args.floorplan)
        print(f"check_floorplan: note: utilization at the floorplan {100 * utilization(start):.1f}% before repair buffers")
    util = utilization(block)
    check(abs(util - 0.58) <= 0.02, f"placed utilization {100 * util:.1f}% (target 58%, within 2 points)")
    check(setting(args.config, "MAX_ROUTING_LAYER") == "M5", "signal routing ends at M5")
    high = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 5:
                    high.add(layer.getName())
    check(not high, f"no supply wire above M5 ({', '.join(sorted(high))})")
    west = re.compile(r"^(psum|step_|clk$|rst_n$|scan_)")
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, centre = edge_of(block, bterm)
        if name.startswith("act_word"):
            if side != "east" or centre[1] > die.yMin() + die.dy() // 2:
                wrong.append(f"{name} on {side}")
        elif name.startswith("wgt_"):
            if side != "north":
                wrong.append(f"{name} on {side}")
        elif west.match(name):
            if side != "west":
                wrong.append(f"{name} on {side}")
        else:
            wrong.append(f"{name} is not in the pin plan")
    check(not wrong, f"pins on their edges: west control and partial sums, north weight word, act_word on the lower east half ({', '.join(wrong[:5])})")
    trace_chains(block, [("scan_in[0]", "scan_out[0]", "clk"), ("scan_in[1]", "scan_out[1]", "clk")])


def check_top(args, block):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    print(f"check_floorplan: top outline {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")
    check(4.0 <= width / height <= 6.0, "a strip about five times as long as it is tall")
    check(setting(args.config, "MAX_ROUTING_LAYER") == "M7", "signal routing ends at M7")
    centre = (die.xMin() + die.xMax()) // 2
    tiles = sorted([i for i in block.getInsts() if i.getMaster().getName() == "mxu_tile"],
                   key=lambda i: i.getBBox().xMin())
    banks = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x128"]
    check(len(tiles) == 8, f"eight tile copies ({len(tiles)})")
    check(len(banks) == 9, f"nine SRAMs ({len(banks)})")
    for tile in tiles:
        box = tile.getBBox()
        east = box.xMin() >= centre
        want = "R0" if east else "MY"
        check(tile.getOrient() == want, f"{tile.getName()} placed {tile.getOrient()} ({want} {'east' if east else 'west'} of the center)")
        check(box.yMin() == block.getDieArea().yMin(), f"{tile.getName()} on the south edge of the die")
    masters = {t.getMaster().getName() for t in tiles}
    check(len(masters) == 1, "one tile master")
    weight = [b for b in banks if "wgt" in b.getName()]
    act = [b for b in banks if "act" in b.getName()]
    check(len(weight) == 1 and len(act) == 8, "one weight bank and eight activation banks")
    for bank in act:
        box = bank.getBBox()
        near = min(tiles, key=lambda t: abs((t.getBBox().xMin() + t.getBBox().xMax()) // 2 - (box.xMin() + box.xMax()) // 2))
        check(box.yMin() <= block.getCoreArea().yMin() + 2 * block.getDbUnitsPerMicron(),
              f"{bank.getName()} at the south end of its column")
        # the fakeram's pins are on its west edge in R0; they must face the nearest tile
        pins_west = bank.getOrient() == "R0"
        tile_west = near.getBBox().xMax() <= box.xMin()
        check(pins_west == tile_west, f"{bank.getName()} ({bank.getOrient()}) has its pin edge toward {near.getName()}")
    for bank in weight:
        box = bank.getBBox()
        check(box.yMax() >= block.getCoreArea().yMax() - 2 * block.getDbUnitsPerMicron(), f"{bank.getName()} at the north edge")
        check(abs((box.xMin() + box.xMax()) // 2 - centre) < 60 * block.getDbUnitsPerMicron(), f"{bank.getName()} in the center column")
    # channels: the empty gap between neighbouring partitions along the row of tiles
    row = sorted(tiles + act, key=lambda i: i.getBBox().xMin())
    widest = 0.0
    for left, right in zip(row, row[1:]):
        gap = um(block, right.getBBox().xMin() - left.getBBox().xMax())
        if left in tiles and right in tiles:
            continue
        if (left.getBBox().xMax() <= centre <= right.getBBox().xMin()):
            continue
        widest = max(widest, gap)
        check(0 <= gap <= 12.0, f"channel {left.getName()} | {right.getName()} {gap:.2f} um (limit 12)")
    print(f"check_floorplan: note: widest channel {widest:.2f} um")
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, place = edge_of(block, bterm)
        if name.startswith("s_axi_"):
            good = side == "west"
        elif name.startswith("res_"):
            good = side == "south" and abs(place[0] - centre) < 60 * block.getDbUnitsPerMicron()
        elif name.startswith("act_data"):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            slot = bit // 32
            bank = [b for b in act if f"[{slot}]" in b.getName().replace("\\", "")]
            good = side == "north" and len(bank) == 1 and \
                abs(place[0] - (bank[0].getBBox().xMin() + bank[0].getBBox().xMax()) // 2) < 40 * block.getDbUnitsPerMicron()
        else:
            good = side == "north"
        if not good:
            wrong.append(f"{name} on {side}")
    check(not wrong, f"pins on their edges ({', '.join(wrong[:5])})")
    util = utilization(block)
    print(f"check_floorplan: note: top standard-cell utilization {100 * util:.1f}% of the core less the macros")
    chains = [(f"scan_in[{c}]", f"scan_out[{c}]", "clk") for c in range(16, 23)] + [("scan_in[23]", "scan_out[23]", "s_axi_aclk")]
    trace_chains(block, chains)
    for tile in tiles:
        for pin in ("scan_in", "scan_out"):
            connected = all(it.getNet() is not None for it in tile.getITerms() if it.getMTerm().getName().startswith(pin))
            check(connected, f"{tile.getName()} {pin} joined to the top's scan ports")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mxu_tile", "mxu"])
    parser.add_argument("placed")
    parser.add_argument("--floorplan")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    _, block = load(args.placed)
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")
    if args.level == "mxu_tile":
        check_tile(args, block)
    else:
        check_top(args, block)
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("check_floorplan: PASS")


# openroad's python exits 0 after an exception, so every ending sets the code itself
try:
    main()
except SystemExit as ending:
    os._exit(ending.code if isinstance(ending.code, int) else 1)
except BaseException as error:
    print(f"check_floorplan: FAIL {type(error).__name__}: {error}")
    os._exit(1)
os._exit(0)
